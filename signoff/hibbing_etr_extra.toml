# =============================================================================
# hibbing_etr_extra.toml
# The kit's extra DRC rules on the block hibbing_etr
# =============================================================================

# For 'signoff run --only drc' alone. Included files cannot override one
# another, so the main file's files and macros are repeated here rather
# than included, with the extra rules switched on.
include = "signoff/hibbing_etr.limits.toml"
name    = "hibbing_etr-extra"
design  = "design.json"

[vars]
variant = "eco"

[files]
synth = "build/flow/results/ihp-sg13g2/hibbing_etr/base/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/hibbing_etr/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/hibbing_etr/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
[decks]
extra_rules = true

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
