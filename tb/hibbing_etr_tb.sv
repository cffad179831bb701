// ============================================================================
// hibbing_etr_tb.sv
// Self-checking top-level testbench of the transcoder
// ============================================================================

`timescale 1ns/1ps

module hibbing_etr_tb;

  // ==========================================================================
  // Script and data files
  // ==========================================================================

  // Script entries are {command[3:0], argument[31:0]}
  localparam logic [3:0] CMD_DATA     = 4'h0;
  localparam logic [3:0] CMD_WAIT     = 4'h1;
  localparam logic [3:0] CMD_RATE     = 4'h2;
  localparam logic [3:0] CMD_RESET    = 4'h3;
  localparam logic [3:0] CMD_RESUME   = 4'h4;
  localparam logic [3:0] CMD_MEASURE  = 4'h5;
  localparam logic [3:0] CMD_SLICES   = 4'h6;
  localparam logic [3:0] CMD_WINDOW   = 4'h7;
  localparam logic [3:0] CMD_FILL     = 4'h8;
  localparam logic [3:0] CMD_SHAPE    = 4'h9;

  localparam int         SCRIPT_SIZE  = 1 << 16;
  localparam int         EXPECT_SIZE  = 1 << 16;
  localparam int         PARAM_SIZE   = 16;
  localparam longint     STALL_LIMIT  = 20000;
  localparam int         DRAIN_CYCLES = 400;
  localparam int         REPORT_LIMIT = 8;

  // Input buffer depth of the specification, and the link cycles with
  // in_ready low after which a fill counts as stalled
  localparam int         INPUT_BUFFER_WORDS = 512;
  localparam int         FILL_QUIET         = 256;

  // Chance of withdrawing a word offered but not yet taken, in percent
  localparam int         WITHDRAW_PERCENT   = 25;

  // Slice-start bound of the specification, in core cycles a slice
  localparam int         SLICE_CYCLE_LIMIT = 180;

  logic [35:0] script [SCRIPT_SIZE];
  logic [31:0] expected [EXPECT_SIZE];
  logic [31:0] param [PARAM_SIZE];

  string test_name;
  real   core_period;
  real   link_period;

  int script_length;
  int expected_length;
  int seed;
  int watchdog_limit;
  int slice_cycle_limit;
  int status_exceptions_allowed;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_clk;
  logic        link_clk;
  logic        core_rst_n;
  logic        link_rst_n;
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] out_data;
  logic        out_valid;
  logic        out_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  hibbing_etr dut (
    .core_clk   (core_clk),
    .link_clk   (link_clk),
    .core_rst_n (core_rst_n),
    .link_rst_n (link_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int          errors = 0;
  int          mismatches = 0;
  longint      core_cycles = 0;
  longint      link_cycles = 0;
  longint      in_progress = 0;
  longint      out_progress = 0;
  int          words_in = 0;
  int          words_out = 0;
  longint      first_in_cycle = -1;
  longint      last_out_cycle = -1;
  bit          checks_armed = 0;
  bit          reset_active = 0;
  bit          first_after_release = 0;
  longint      release_edge = 0;
  bit          release_core = 0;
  int          in_gap_percent = 0;
  int          out_stall_percent = 0;
  bit          out_frozen = 0;
  bit          out_forced = 0;
  bit          garbage_while_blocked = 0;
  int          garbage_offered = 0;
  bit          withdraw_while_offered = 0;
  int          words_withdrawn = 0;
  bit          fill_armed = 0;
  int          fill_start = 0;
  int          fill_quiet = 0;
  bit          held_valid = 0;
  logic [31:0] held_data = '0;
  logic [31:0] in_random = 32'h1;
  logic [31:0] out_random = 32'h1;

  // Segment throughput measurement
  bit          measure_armed = 0;
  bit          measure_running = 0;
  longint      measure_bins = 0;
  longint      measure_start = 0;
  int          measure_slices = 0;

  function automatic logic [31:0] xorshift (input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic bit draw (inout logic [31:0] state, input int percent);
    state = xorshift(state);
    return (state % 100) < percent;
  endfunction

  task automatic fail (input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    link_clk = 1'b0;
    core_period = 8.333;
    link_period = 12.345;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
  end

  initial begin
    #0.1;
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // Offset against the core clock so that edges of the two domains slide.
  initial begin
    #1.7;
    forever begin
      #(link_period / 2.0) link_clk = ~link_clk;
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  // Counted on the edge itself, so a falling-edge reader sees every rising
  // edge before it
  longint link_edges = 0;

  always @(posedge link_clk) link_edges = link_edges + 1;

  // ==========================================================================
  // Link port registers
  // ==========================================================================

  // in_ready, out_valid and out_data come from link-domain flip-flops, which
  // change only on a rising link edge or when link_rst_n falls. The bench
  // drives in_valid, in_data and out_ready at falling edges and the resets
  // between edges, so a change at any other time is a path from an input.
  realtime last_link_rise = 0.0;

  always @(posedge link_clk) last_link_rise = $realtime;

  always @(in_ready or out_valid or out_data) begin
    if (checks_armed && link_rst_n && $realtime != last_link_rise)
      fail($sformatf("in_ready %b, out_valid %b or out_data %08h changed between rising link_clk edges",
                     in_ready, out_valid, out_data));
  end

  // ==========================================================================
  // Port holding during reset and output side
  // ==========================================================================

  // The bench works on falling link edges and the design on rising ones, so
  // what is seen at a falling edge is what the next rising edge samples.
  // No transfer may be offered while either domain is in reset. A core reset
  // alone reaches the link ports synchronously, through the reset bridge, so
  // they may stay open up to the third rising link edge after core_rst_n
  // falls. Words given on those edges belong to the stream from before the
  // reset. They are compared with the case data's window words, which follow
  // the reset command in the script.
  localparam int BRIDGE_EDGES = 3;
  localparam int WINDOW_SIZE  = 4;

  // Port opening after a release, in rising link edges
  // A link release opens at exactly the 22nd edge. A core release opens 18
  // core cycles (141.7 to 150 ns) after it, at the 12th or 13th link edge,
  // plus five or six edges of synchronizer, settling and port register, so
  // the first transfer falls on the 17th to 19th edge.
  localparam int LINK_OPEN_EDGE  = 22;
  localparam int CORE_OPEN_FIRST = 17;
  localparam int CORE_OPEN_LAST  = 19;

  int  core_reset_age = 0;
  bit  bridge_window = 0;
  int  words_in_window = 0;
  int  words_at_edge = 0;
  logic [31:0] window_expected [WINDOW_SIZE];
  int  window_count = 0;
  int  window_index = 0;

  // Set for the falling edge ahead of a link reset asserted on a rising edge.
  // The word then offered may or may not be taken, and must be a whole word
  // from before the reset, the first of the window words.
  bit  edge_offer = 0;

  always @(negedge link_clk) begin
    link_cycles <= link_cycles + 1;
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;
    bridge_window = !core_rst_n && link_rst_n && core_reset_age <= BRIDGE_EDGES;
    if (checks_armed && (!core_rst_n || !link_rst_n) && !bridge_window) begin
      if (in_ready)
        fail("in_ready high while a reset is asserted");
      if (out_valid)
        fail("out_valid high while a reset is asserted");
    end

    // Nothing is taken before the first reset has reached the design, since
    // a netlist can start with out_valid high
    if (edge_offer)
      out_ready = 1'b1;
    else if (out_frozen || !checks_armed)
      out_ready = 1'b0;
    else if (out_forced || reset_active)
      out_ready = 1'b1;
    else
      out_ready = !draw(out_random, out_stall_percent);
    if (checks_armed && first_after_release && core_rst_n && link_rst_n && out_valid)
      fail("out_valid high after a reset release before in_ready opened");

    // A word not taken stays offered, unchanged, unless a reset closes the port
    if (checks_armed && held_valid && core_rst_n && link_rst_n) begin
      if (!out_valid)
        fail($sformatf("out_valid dropped before output word %0d was taken", words_out));
      else if (out_data !== held_data)
        fail($sformatf("out_data changed from %08h to %08h before output word %0d was taken",
                       held_data, out_data, words_out));
    end
    held_valid = out_valid && !out_ready && core_rst_n && link_rst_n;
    held_data = out_data;

    if (edge_offer && !out_valid)
      fail("no output word offered at the rising edge of a link reset");
    if (out_valid && out_ready && (bridge_window || edge_offer)) begin
      if (window_index >= window_count)
        fail($sformatf("output word %08h in the first link cycles of a %s reset is not a word from before it",
                       out_data, edge_offer ? "link" : "core"));
      else if (out_data !== window_expected[window_index])
        fail($sformatf("output word %08h in the first link cycles of a %s reset, expected %08h", out_data,
                       edge_offer ? "link" : "core", window_expected[window_index]));
      window_index++;
      if (edge_offer)
        words_at_edge++;
      else
        words_in_window++;
    end else if (out_valid && out_ready) begin
      out_progress = link_cycles;
      last_out_cycle = core_cycles;
      if (words_out >= expected_length) begin
        fail($sformatf("extra output word %08h after %0d expected words", out_data, expected_length));
      end else if (out_data !== expected[words_out]) begin
        mismatches++;
        fail($sformatf("output word %0d is %08h, expected %08h", words_out, out_data, expected[words_out]));
      end
      nal_order_word(out_data);
      words_out++;
    end
  end

  // ==========================================================================
  // NAL unit order on the output
  // ==========================================================================

  // Types 20 to 31 must not precede the first VCL NAL unit of a picture
  // (H.264 clause 7.4.1.2.3), and a status packet must follow a slice NAL
  // unit directly. An access unit delimiter, SEI, SPS, PPS or type 14 to 18
  // after a slice opens the next access unit. A status packet after any
  // other unit was held, and the next unit must then be of type 9, 10 or 11.
  // The check waits for that unit, so its failure is reported one unit late.
  // Status after status outside a picture prefix is counted against the
  // case data.
  int        zero_run = 0;
  bit        header_next = 0;
  int        payload_index = 0;
  int        nal_type = -1;
  int        previous_type = -1;
  bit        picture_prefix = 1;
  logic [31:0] signature = '0;
  int        status_packets = 0;
  int        status_exceptions = 0;
  int        status_in_prefix = 0;
  int        status_at_boundary = 0;
  bit        boundary_due = 0;
  bit        boundary_in_prefix = 0;
  int        boundary_after = -1;
  int        nal_units_out = 0;

  task automatic held_status_fault (input int next_type);
    if (boundary_in_prefix) begin
      status_in_prefix++;
      fail($sformatf("status packet after NAL unit type %0d, ahead of the first slice of a picture (next type %0d)",
                     boundary_after, next_type));
    end else begin
      fail($sformatf("status packet after NAL unit type %0d, not ahead of type 9, 10 or 11 (next type %0d)",
                     boundary_after, next_type));
    end
  endtask

  task automatic nal_order_byte (input logic [7:0] value);
    if (header_next) begin
      header_next = 0;
      previous_type = nal_type;
      nal_type = int'(value[4:0]);
      payload_index = 0;
      nal_units_out++;
      if (boundary_due) begin
        boundary_due = 0;
        if (nal_type < 9 || nal_type > 11)
          held_status_fault(nal_type);
      end
      if (nal_type >= 1 && nal_type <= 5)
        picture_prefix = 0;
      else if ((nal_type >= 6 && nal_type <= 9) || (nal_type >= 14 && nal_type <= 18))
        picture_prefix = 1;
      else if (nal_type >= 20 && nal_type != 25 && picture_prefix)
        fail($sformatf("NAL unit type %0d ahead of the first slice of a picture", nal_type));
    end else if (nal_type >= 0) begin
      if (payload_index < 4)
        signature = {signature[23:0], value};
      payload_index++;
      if (payload_index == 4 && nal_type == 25 && signature == 32'h48455452) begin
        status_packets++;
        if (!(previous_type == 1 || previous_type == 5 || previous_type == 25)) begin
          status_at_boundary++;
          boundary_due = 1;
          boundary_in_prefix = picture_prefix;
          boundary_after = previous_type;
        end
        if (!picture_prefix && !(previous_type == 1 || previous_type == 5)) begin
          status_exceptions++;
          if (status_exceptions > status_exceptions_allowed)
            fail($sformatf("status packet after NAL unit type %0d", previous_type));
        end
      end else if (payload_index == 4 && nal_type == 25 && picture_prefix) begin
        fail("NAL unit type 25 ahead of the first slice of a picture");
      end
    end
    if (value == 8'h01 && zero_run >= 2)
      header_next = 1;
    zero_run = (value == 8'h00) ? zero_run + 1 : 0;
  endtask

  task automatic nal_order_word (input logic [31:0] word);
    nal_order_byte(word[31:24]);
    nal_order_byte(word[23:16]);
    nal_order_byte(word[15:8]);
    nal_order_byte(word[7:0]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A scripted reset hits while a segment is fed with the output held, so
  // both bitstream buffers hold data. That segment never reaches the output.
  // After a link reset alone the core keeps its parameter sets and resumes at
  // the next start code, so the case data expect the reference model's
  // output for the input before the reset followed by the input after it.
  // After a core reset everything is cleared, so they expect the model's
  // output for the input after the reset alone, whose first slices lack a
  // PPS and are dropped.

  // Asserted between edges of both clocks and released shortly after a link
  // edge, so the next link edge is the first cycle after the release. With
  // both domains the link is released first and the core BOTH_GAP link
  // cycles later.
  localparam int BOTH_GAP = 10;

  task automatic pulse_reset (input bit core, input bit both, input int length);
    @(posedge link_clk);
    #3.1;
    reset_active = 1;
    out_frozen = 0;
    if (core || both)
      core_rst_n = 1'b0;
    if (!core || both)
      link_rst_n = 1'b0;
    repeat (length) begin
      if (core)
        @(posedge core_clk);
      else
        @(posedge link_clk);
    end
    if (both) begin
      @(posedge link_clk);
      #1.3;
      link_rst_n = 1'b1;
      repeat (BOTH_GAP - 1) @(posedge link_clk);
    end
    @(posedge link_clk);
    #1.3;
    if (core || both)
      core_rst_n = 1'b1;
    else
      link_rst_n = 1'b1;
    reset_active = 0;
  endtask

  // ==========================================================================
  // Input side
  // ==========================================================================

  int  position = 0;
  bit  reset_armed = 0;
  bit  reset_hit = 0;
  bit  reset_done = 0;

  task automatic idle_input ();
    in_valid = 1'b0;
    in_random = xorshift(in_random);
    in_data = in_random;
  endtask

  // Offers one word from a falling edge on until the design takes it.
  // Returns early when a scripted reset hits; the word then counts as lost
  // and stays offered during the reset. In garbage mode a random word is
  // offered instead while in_ready is low, which the design must not take.
  // In withdraw mode a word already offered is withdrawn now and then, with
  // random data, and offered again later.
  task automatic send_word (input logic [31:0] word);
    bit offered;
    offered = 0;
    forever begin
      @(negedge link_clk);
      if (reset_hit)
        break;
      if (!offered && !first_after_release && draw(in_random, in_gap_percent)) begin
        idle_input();
        continue;
      end
      if (offered && withdraw_while_offered && !first_after_release && draw(in_random, WITHDRAW_PERCENT)) begin
        idle_input();
        words_withdrawn++;
        continue;
      end
      offered = 1;
      in_valid = 1'b1;
      if (garbage_while_blocked && !in_ready) begin
        in_random = xorshift(in_random);
        in_data = in_random;
        garbage_offered++;
        continue;
      end
      in_data = word;
      if (in_ready && core_rst_n && link_rst_n) begin
        words_in++;
        in_progress = link_cycles;
        if (first_in_cycle < 0)
          first_in_cycle = core_cycles;
        if (measure_armed) begin
          measure_armed = 0;
          measure_running = 1;
          measure_start = core_cycles;
        end
        break;
      end
    end
    if (!reset_hit && first_after_release) begin
      longint edge_number;
      int     earliest;
      int     latest;
      edge_number = link_edges - release_edge + 1;
      earliest = release_core ? CORE_OPEN_FIRST : LINK_OPEN_EDGE;
      latest = release_core ? CORE_OPEN_LAST : LINK_OPEN_EDGE;
      first_after_release = 0;
      out_forced = 0;
      $display("%s release: word offered from the first link edge, taken at edge %0d",
               release_core ? "core" : "link", edge_number);
      if (edge_number < earliest || edge_number > latest)
        fail($sformatf("first input word after a %s release taken at link edge %0d, specified %0d to %0d",
                       release_core ? "core" : "link", edge_number, earliest, latest));
    end
  endtask

  // Withdraws the last word once its rising edge has passed.
  task automatic end_input ();
    @(negedge link_clk);
    idle_input();
  endtask

  task automatic mark_release (input bit core);
    release_core = core;
    first_after_release = 1;
    release_edge = link_edges;
    out_forced = 1;
  endtask

  task automatic wait_output (input int count);
    if (in_valid)
      end_input();
    if (fill_armed) begin
      fail("the input ended before in_ready stayed low with the output held");
      fill_armed = 0;
      out_frozen = 0;
    end
    while (words_out < count)
      @(negedge link_clk);
    if (measure_running && measure_slices > 0) begin
      real cycles;
      real per_slice;
      measure_running = 0;
      cycles = real'(last_out_cycle - measure_start + 1);
      per_slice = cycles / real'(measure_slices);
      $display("segment: %0d slices in %0.0f core cycles, %0.1f a slice, limit %0d", measure_slices, cycles,
               per_slice, slice_cycle_limit);
      $display("FIGURE slice_cycles %0.1f", per_slice);
      if (per_slice > real'(slice_cycle_limit))
        fail($sformatf("%0.1f core cycles a slice, limit %0d", per_slice, slice_cycle_limit));
      measure_slices = 0;
    end else if (measure_running) begin
      real cycles;
      real rate;
      measure_running = 0;
      cycles = real'(last_out_cycle - measure_start + 1);
      rate = real'(measure_bins) / cycles * 120.0;
      $display("segment: %0d bins in %0.0f core cycles, %0.3f bins a cycle", measure_bins, cycles,
               real'(measure_bins) / cycles);
      $display("FIGURE mbin_per_s %0.2f", rate);
    end
  endtask

  // Two resets in one sequence, and a link reset asserted on a rising edge,
  // timed in link cycles unless stated.
  //   nested  the first domain is asserted, the other GAP_A cycles later, the
  //           first released GAP_B cycles after that and the other LENGTH
  //           cycles after the first
  //   second  a pulse of the first domain, then GAP_A cycles after its
  //           release, before the ports reopen, a pulse of the domain in
  //           SECOND_CORE, GAP_B cycles of its own clock long. The script
  //           resumes after the first release, so the next word is offered
  //           from then on, and the opening edge counts from the second.
  //   edge    link_rst_n falls at the rising edge that follows a falling edge
  //           with out_ready high
  localparam int SHAPE_PLAIN  = 0;
  localparam int SHAPE_NESTED = 1;
  localparam int SHAPE_SECOND = 2;
  localparam int SHAPE_EDGE   = 3;

  // Shape argument: 3:0 shape, bit 4 SECOND_CORE, 15:8 GAP_A, 23:16 GAP_B
  logic [31:0] reset_shape = '0;

  task automatic set_reset (input bit core, input bit value);
    if (core)
      core_rst_n = value;
    else
      link_rst_n = value;
  endtask

  task automatic nested_reset (input bit core, input int gap_a, input int gap_b, input int length);
    @(posedge link_clk);
    #3.1;
    reset_active = 1;
    out_frozen = 0;
    set_reset(core, 1'b0);
    repeat (gap_a) @(posedge link_clk);
    #3.1;
    set_reset(!core, 1'b0);
    repeat (gap_b) @(posedge link_clk);
    #1.3;
    set_reset(core, 1'b1);
    repeat (length) @(posedge link_clk);
    #1.3;
    set_reset(!core, 1'b1);
    reset_active = 0;
  endtask

  task automatic edge_reset (input int length);
    @(posedge link_clk);
    #1.0;
    edge_offer = 1;
    @(posedge link_clk);
    link_rst_n = 1'b0;
    reset_active = 1;
    out_frozen = 0;
    edge_offer = 0;
    repeat (length) @(posedge link_clk);
    @(posedge link_clk);
    #1.3;
    link_rst_n = 1'b1;
    reset_active = 0;
  endtask

  // Argument: bit 31 core, bit 30 both domains, 29:16 delay in link cycles,
  // 15:0 length in cycles of the reset domain
  bit    reset_core_last = 0;
  bit    reset_both = 0;
  string reset_label;
  int segment_start = 0;

  task automatic scripted_reset (input logic [31:0] argument);
    bit core;
    bit both;
    int delay;
    int length;
    int shape;
    bit second_core;
    int gap_a;
    int gap_b;
    core = argument[31];
    both = argument[30];
    delay = int'(argument[29:16]);
    length = int'(argument[15:0]);
    shape = int'(reset_shape[3:0]);
    second_core = reset_shape[4];
    gap_a = int'(reset_shape[15:8]);
    gap_b = int'(reset_shape[23:16]);
    reset_shape = '0;
    reset_armed = 1;
    reset_both = both;
    case (shape)
      SHAPE_NESTED: begin
        reset_core_last = !core;
        reset_label = core ? "core then link" : "link then core";
      end
      SHAPE_SECOND: begin
        reset_core_last = core;
        reset_label = $sformatf("%s then %s before reopening", core ? "core" : "link",
                                second_core ? "core" : "link");
      end
      SHAPE_EDGE: begin
        reset_core_last = 0;
        reset_label = "link on a rising edge";
      end
      default: begin
        reset_core_last = core || both;
        reset_label = both ? "both" : core ? "core" : "link";
      end
    endcase
    segment_start = words_in;
    fork
      begin
        repeat (delay) @(posedge link_clk);
        reset_hit = 1;
        case (shape)
          SHAPE_NESTED: nested_reset(core, gap_a, gap_b, length);
          SHAPE_EDGE:   edge_reset(length);
          default:      pulse_reset(core, both, length);
        endcase
        reset_done = 1;
        if (shape == SHAPE_SECOND) begin
          repeat (gap_a) @(posedge link_clk);
          pulse_reset(second_core, 0, gap_b);
          release_edge = link_edges;
          release_core = second_core;
        end
      end
    join_none
  endtask

  // After a reset the rest of the interrupted segment is skipped, and the
  // next word is offered in the first link cycle after the release.
  task automatic finish_reset (input bit skip);
    wait (reset_hit);
    $display("%s reset: %0d words of the interrupted segment taken, output held", reset_label,
             words_in - segment_start);
    wait (reset_done);
    reset_armed = 0;
    reset_hit = 0;
    reset_done = 0;
    if (skip) begin
      while (position < script_length && script[position][35:32] != CMD_RESUME)
        position++;
      position++;
    end
    mark_release(reset_core_last);
  endtask

  task automatic run_script ();
    logic [3:0]  command;
    logic [31:0] argument;
    while (position < script_length) begin
      command = script[position][35:32];
      argument = script[position][31:0];
      position++;
      case (command)
        CMD_DATA: begin
          send_word(argument);
          if (reset_hit)
            finish_reset(1);
        end
        CMD_WAIT: wait_output(int'(argument));
        CMD_RATE: begin
          in_gap_percent = int'(argument[7:0]);
          out_stall_percent = int'(argument[15:8]);
          out_frozen = argument[16];
          garbage_while_blocked = argument[17];
          withdraw_while_offered = argument[18];
        end
        CMD_FILL: begin
          fill_armed = 1;
          fill_start = words_in;
          fill_quiet = 0;
          out_frozen = 1;
        end
        CMD_SHAPE: reset_shape = argument;
        CMD_RESET: begin
          window_count = 0;
          window_index = 0;
          while (position < script_length && script[position][35:32] == CMD_WINDOW) begin
            if (window_count < WINDOW_SIZE)
              window_expected[window_count] = script[position][31:0];
            window_count++;
            position++;
          end
          if (window_count > WINDOW_SIZE)
            fail($sformatf("%0d window words after a reset command, at most %0d", window_count, WINDOW_SIZE));
          scripted_reset(argument);
        end
        CMD_RESUME: begin
          if (reset_armed)
            finish_reset(0);
        end
        CMD_MEASURE: begin
          measure_armed = 1;
          measure_bins = longint'(argument);
        end
        CMD_SLICES: begin
          measure_armed = 1;
          measure_slices = int'(argument);
        end
        default: fail($sformatf("unknown script command %0h at entry %0d", command, position - 1));
      endcase
    end
    if (in_valid)
      end_input();
  endtask

  // ==========================================================================
  // Input buffer fill
  // ==========================================================================

  // With the output held and a word offered in every cycle, the core stalls
  // and in_ready stays low once the input buffer is full. Every word of the
  // buffer must have been taken by then, since it was empty when the fill
  // began and the core may only have read more.
  always @(negedge link_clk) begin
    if (fill_armed && core_rst_n && link_rst_n) begin
      fill_quiet = in_ready ? 0 : fill_quiet + 1;
      if (fill_quiet >= FILL_QUIET) begin
        fill_armed = 0;
        out_frozen = 0;
        $display("input buffer fill: %0d words taken before in_ready stayed low, buffer of %0d words",
                 words_in - fill_start, INPUT_BUFFER_WORDS);
        if (words_in - fill_start < INPUT_BUFFER_WORDS)
          fail($sformatf("in_ready stayed low after %0d words with the output held, buffer of %0d words",
                         words_in - fill_start, INPUT_BUFFER_WORDS));
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  always @(negedge link_clk) begin
    if (checks_armed && link_cycles - in_progress > STALL_LIMIT
        && link_cycles - out_progress > STALL_LIMIT) begin
      $display("ERROR: no transfer for %0d link cycles, %0d of %0d words out, script entry %0d of %0d",
               STALL_LIMIT, words_out, expected_length, position, script_length);
      $display("BENCH FAIL");
      $finish;
    end
    if (checks_armed && link_cycles > longint'(watchdog_limit)) begin
      $display("ERROR: watchdog after %0d link cycles, %0d of %0d words out, script entry %0d of %0d",
               watchdog_limit, words_out, expected_length, position, script_length);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    for (int i = 0; i < PARAM_SIZE; i++)
      param[i] = '0;
    if (!$value$plusargs("slice_cycle_limit=%d", slice_cycle_limit))
      slice_cycle_limit = SLICE_CYCLE_LIMIT;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({"tb/data/", test_name, ".param.hex"}, param);
    $readmemh({"tb/data/", test_name, ".in.hex"}, script);
    $readmemh({"tb/data/", test_name, ".out.hex"}, expected);
    script_length = int'(param[0]);
    expected_length = int'(param[1]);
    seed = int'(param[2]);
    in_gap_percent = int'(param[3]);
    out_stall_percent = int'(param[4]);
    status_exceptions_allowed = int'(param[5]);
    watchdog_limit = int'(param[6]);
    if (script_length == 0 || script_length > SCRIPT_SIZE || expected_length > EXPECT_SIZE
        || watchdog_limit == 0) begin
      $display("ERROR: case data for %s missing or too large", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    in_random = 32'h9E3779B9 ^ seed;
    out_random = 32'h7F4A7C15 ^ (seed * 31 + 1);
    $display("test %s: %0d script entries, %0d output words to compare, core %0.3f ns, link %0.3f ns",
             test_name, script_length, expected_length, core_period, link_period);

    // Both resets from the start, released apart
    #1.0;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    repeat (3) @(posedge link_clk);
    checks_armed = 1;
    repeat (6) @(posedge link_clk);
    #2.9;
    core_rst_n = 1'b1;
    repeat (5) @(posedge link_clk);
    #1.3;
    link_rst_n = 1'b1;
    mark_release(0);
    in_progress = link_cycles;

    run_script();

    wait_output(expected_length);
    out_frozen = 0;
    out_forced = 1;
    repeat (DRAIN_CYCLES) @(posedge link_clk);

    $display("input words %0d, output words %0d of %0d, NAL units %0d, status packets %0d (%0d after a dropped slice, %0d ahead of type 9 to 11, %0d ahead of the first slice of a picture)",
             words_in, words_out, expected_length, nal_units_out, status_packets, status_exceptions,
             status_at_boundary, status_in_prefix);
    if (boundary_due)
      held_status_fault(-1);
    if (garbage_offered > 0)
      $display("random words offered while in_ready was low: %0d", garbage_offered);
    if (words_withdrawn > 0)
      $display("words withdrawn before they were taken: %0d", words_withdrawn);
    if (words_at_edge > 0)
      $display("output words offered at the rising edge of a link reset: %0d", words_at_edge);
    if (words_in_window > 0)
      $display("output words given in the first link cycles of a core reset: %0d", words_in_window);
    if (first_in_cycle >= 0 && last_out_cycle >= first_in_cycle)
      $display("core cycles from first input word to last output word: %0d", last_out_cycle - first_in_cycle + 1);
    if (measure_slices > 0)
      fail("the timed slices were never measured");
    if (status_exceptions != status_exceptions_allowed)
      fail($sformatf("%0d status packets after a dropped slice, case data says %0d",
                     status_exceptions, status_exceptions_allowed));
    if (mismatches > 0)
      $display("%0d output words differ", mismatches);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
