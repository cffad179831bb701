# ----------------------------------------------------------------------------
# params.py
# Sequence, picture parameter sets and slice headers
# ----------------------------------------------------------------------------

from .bits import BitReader, EndOfData

HIGH_PROFILES = {100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135}

P_SLICE, B_SLICE, I_SLICE, SP_SLICE, SI_SLICE = 0, 1, 2, 3, 4

# Longest slice header that is transcoded, in copied bits (without cabac_init_idc)
MAX_HEADER_BITS = 4607


class ParseError(Exception):
    pass


def skip_scaling_list(reader, size):
    last = 8
    following = 8
    for _ in range(size):
        if following:
            delta = reader.se()
            if not -128 <= delta <= 127:
                raise ParseError("scaling list delta")
            following = (last + delta + 256) % 256
        last = following or last


class Sps:
    pass


class Pps:
    pass


def parse_sps(rbsp):
    reader = BitReader(rbsp, 8)
    sps = Sps()
    try:
        sps.profile_idc = reader.read(8)
        reader.read(16)
        sps.id = reader.ue()
        if sps.id > 31:
            raise ParseError("sps id")
        sps.chroma_format_idc = 1
        sps.separate_colour_plane = 0
        sps.bit_depth_luma = 8
        sps.bit_depth_chroma = 8
        if sps.profile_idc in HIGH_PROFILES:
            sps.chroma_format_idc = reader.ue()
            if sps.chroma_format_idc == 3:
                sps.separate_colour_plane = reader.bit()
            sps.bit_depth_luma = reader.ue() + 8
            sps.bit_depth_chroma = reader.ue() + 8
            reader.bit()
            if reader.bit():
                for index in range(8 if sps.chroma_format_idc != 3 else 12):
                    if reader.bit():
                        skip_scaling_list(reader, 16 if index < 6 else 64)
        sps.log2_max_frame_num = reader.ue() + 4
        sps.poc_type = reader.ue()
        if sps.poc_type == 0:
            sps.log2_max_poc_lsb = reader.ue() + 4
        elif sps.poc_type == 1:
            sps.delta_pic_order_always_zero = reader.bit()
            reader.se()
            reader.se()
            cycle = reader.ue()
            if cycle > 255:
                raise ParseError("poc cycle")
            for _ in range(cycle):
                reader.se()
        elif sps.poc_type != 2:
            raise ParseError("poc type")
        sps.max_num_ref_frames = reader.ue()
        reader.bit()
        sps.width_mbs = reader.ue() + 1
        sps.height_map_units = reader.ue() + 1
        sps.frame_mbs_only = reader.bit()
        sps.mbaff = reader.bit() if not sps.frame_mbs_only else 0
        sps.direct_8x8_inference = reader.bit()
    except EndOfData:
        raise ParseError("sps runs past its end") from None
    if sps.log2_max_frame_num > 16 or getattr(sps, "log2_max_poc_lsb", 4) > 16:
        raise ParseError("sps field size")
    sps.frame_height_mbs = (2 - sps.frame_mbs_only) * sps.height_map_units
    return sps


def clear_reached_flag(rbsp):
    """A PPS that fails to parse keeps entropy_coding_mode_flag cleared once
    parsing has passed it, because the unit is forwarded while it is parsed."""
    reader = BitReader(rbsp, 8)
    try:
        pps_id = reader.ue()
        sps_id = reader.ue()
        if pps_id > 255 or sps_id > 31:
            return rbsp
        flag_position = reader.position
        if not reader.bit():
            return rbsp
    except (ParseError, EndOfData):
        return rbsp
    return clear_bit(rbsp, flag_position)


def clear_bit(rbsp, position):
    """RBSP with the bit at POSITION (0 = first bit of the header byte) cleared."""
    cleared = bytearray(rbsp)
    cleared[position >> 3] &= ~(0x80 >> (position & 7)) & 0xFF
    return bytes(cleared)


def parse_pps(rbsp):
    """Returns the PPS and the bit position of entropy_coding_mode_flag."""
    reader = BitReader(rbsp, 8)
    pps = Pps()
    try:
        pps.id = reader.ue()
        pps.sps_id = reader.ue()
        if pps.id > 255 or pps.sps_id > 31:
            raise ParseError("pps id")
        flag_position = reader.position
        pps.entropy_coding_mode = reader.bit()
        pps.bottom_field_pic_order_present = reader.bit()
        pps.num_slice_groups = reader.ue() + 1
        pps.transform_8x8_mode = 0
        if pps.num_slice_groups > 1:
            # Slices of this PPS are dropped, so the rest is not needed
            return pps, flag_position
        pps.num_ref_idx_default = [reader.ue() + 1, reader.ue() + 1]
        if max(pps.num_ref_idx_default) > 32:
            raise ParseError("num_ref_idx_default_active_minus1")
        pps.weighted_pred = reader.bit()
        pps.weighted_bipred_idc = reader.read(2)
        pps.pic_init_qp = 26 + reader.se()
        if not 0 <= pps.pic_init_qp <= 51:
            raise ParseError("pic_init_qp_minus26")
        reader.se()
        reader.se()
        pps.deblocking_filter_control_present = reader.bit()
        pps.constrained_intra_pred = reader.bit()
        pps.redundant_pic_cnt_present = reader.bit()
        if reader.more_rbsp_data():
            pps.transform_8x8_mode = reader.bit()
            if reader.bit():
                # 4:2:0 assumed; other chroma formats drop their slices anyway
                for index in range(6 + 2 * pps.transform_8x8_mode):
                    if reader.bit():
                        skip_scaling_list(reader, 16 if index < 6 else 64)
            reader.se()
    except EndOfData:
        raise ParseError("pps runs past its end") from None
    return pps, flag_position


class SliceHeader:
    pass


def parse_slice_header(rbsp, nal_unit_type, nal_ref_idc, sps_table, pps_table, end=None):
    """Parses up to pic_parameter_set_id, then the rest once the PPS is known.

    Raises ParseError for a header that cannot be read. Returns the header with
    the bit range of cabac_init_idc and the position after the header.
    """
    reader = BitReader(rbsp, 8, end)
    header = SliceHeader()
    try:
        header.first_mb = reader.ue()
        header.first_mb_end = reader.position
        header.slice_type_raw = reader.ue()
        header.pps_id = reader.ue()
    except EndOfData:
        raise ParseError("slice header runs past its end") from None
    header.slice_type = header.slice_type_raw % 5 if header.slice_type_raw <= 9 else None
    header.pps = pps_table.get(header.pps_id)
    header.sps = sps_table.get(header.pps.sps_id) if header.pps else None
    header.reader = reader
    return header


def parse_slice_header_rest(header, nal_unit_type, nal_ref_idc):
    reader = header.reader
    sps = header.sps
    pps = header.pps
    slice_type = header.slice_type
    if slice_type is None:
        raise ParseError("slice type")
    try:
        header.nal_unit_type = nal_unit_type
        header.nal_ref_idc = nal_ref_idc
        if sps.separate_colour_plane:
            reader.read(2)
        header.frame_num = reader.read(sps.log2_max_frame_num)
        header.field_pic = 0
        header.bottom_field = 0
        if not sps.frame_mbs_only:
            header.field_pic = reader.bit()
            if header.field_pic:
                header.bottom_field = reader.bit()
        if nal_unit_type == 5:
            reader.ue()
        if sps.poc_type == 0:
            reader.read(sps.log2_max_poc_lsb)
            if pps.bottom_field_pic_order_present and not header.field_pic:
                reader.se()
        if sps.poc_type == 1 and not sps.delta_pic_order_always_zero:
            reader.se()
            if pps.bottom_field_pic_order_present and not header.field_pic:
                reader.se()
        if pps.redundant_pic_cnt_present:
            reader.ue()
        header.direct_spatial = 0
        if slice_type == B_SLICE:
            header.direct_spatial = reader.bit()
        header.num_ref_idx = list(pps.num_ref_idx_default)
        if slice_type in (P_SLICE, SP_SLICE, B_SLICE):
            if reader.bit():
                header.num_ref_idx[0] = reader.ue() + 1
                if slice_type == B_SLICE:
                    header.num_ref_idx[1] = reader.ue() + 1
        if slice_type != B_SLICE:
            header.num_ref_idx[1] = 0
        if slice_type in (I_SLICE, SI_SLICE):
            header.num_ref_idx[0] = 0
        if max(header.num_ref_idx) > 32:
            raise ParseError("num_ref_idx_active above 32")

        # ref_pic_list_modification
        for active in range(2 if slice_type == B_SLICE else (1 if slice_type != I_SLICE else 0)):
            if reader.bit():
                for _ in range(66):
                    idc = reader.ue()
                    if idc == 3:
                        break
                    if idc > 3:
                        raise ParseError("modification_of_pic_nums_idc")
                    reader.ue()
                else:
                    raise ParseError("ref_pic_list_modification too long")

        # pred_weight_table
        if (pps.weighted_pred and slice_type == P_SLICE) or \
                (pps.weighted_bipred_idc == 1 and slice_type == B_SLICE):
            reader.ue()
            reader.ue()
            for list_index in range(2 if slice_type == B_SLICE else 1):
                for _ in range(header.num_ref_idx[list_index]):
                    if reader.bit():
                        reader.se()
                        reader.se()
                    if reader.bit():
                        for _ in range(4):
                            reader.se()

        # dec_ref_pic_marking
        header.marking_start = reader.position
        if nal_ref_idc:
            if nal_unit_type == 5:
                reader.bit()
                reader.bit()
            elif reader.bit():
                for _ in range(100):
                    operation = reader.ue()
                    if operation == 0:
                        break
                    if operation > 6:
                        raise ParseError("memory_management_control_operation")
                    if operation in (1, 3):
                        reader.ue()
                    if operation == 2:
                        reader.ue()
                    if operation in (3, 6):
                        reader.ue()
                    if operation == 4:
                        reader.ue()
                else:
                    raise ParseError("dec_ref_pic_marking too long")

        header.cabac_init_idc = 0
        header.cabac_init_range = None
        if pps.entropy_coding_mode and slice_type not in (I_SLICE, SI_SLICE):
            start = reader.position
            header.cabac_init_idc = reader.ue()
            header.cabac_init_range = (start, reader.position)
            if header.cabac_init_idc > 2:
                raise ParseError("cabac_init_idc")
        header.slice_qp_delta = reader.se()
        header.slice_qp = pps.pic_init_qp + header.slice_qp_delta
        if not 0 <= header.slice_qp <= 51:
            raise ParseError("slice QP")
        if slice_type in (SP_SLICE, SI_SLICE):
            if slice_type == SP_SLICE:
                reader.bit()
            reader.se()
        header.deblocking = None
        if pps.deblocking_filter_control_present:
            disable = reader.ue()
            if disable > 2:
                raise ParseError("disable_deblocking_filter_idc")
            alpha = beta = 0
            if disable != 1:
                alpha = reader.se()
                beta = reader.se()
            header.deblocking = (disable, alpha, beta)
    except EndOfData:
        raise ParseError("slice header runs past its end") from None
    header.end = reader.position
    copied = header.end - 8
    if header.cabac_init_range:
        copied -= header.cabac_init_range[1] - header.cabac_init_range[0]
    if copied > MAX_HEADER_BITS:
        raise ParseError("slice header too long")
    header.pic_size_mbs = sps.width_mbs * sps.frame_height_mbs // (1 + header.field_pic)
    if header.first_mb >= header.pic_size_mbs:
        raise ParseError("first_mb_in_slice beyond the picture")
    return header
