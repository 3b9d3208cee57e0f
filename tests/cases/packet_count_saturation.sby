# ============================================================================
# packet_count_saturation.sby : 32-bit CNT_PKT saturation proof
# ============================================================================

# eco must prove and cover, and release_1_0 must fail, because the 16-bit
# counter of 1.0 stops at 16'hFFFF where 1.1 steps on to 32'h0001_0000.

[tasks]
eco
eco_cover
release_1_0

[options]
eco:         mode prove
eco:         depth 4
eco_cover:   mode cover
eco_cover:   depth 4
release_1_0: mode prove
release_1_0: depth 4
release_1_0: expect fail

[engines]
smtbmc yices

[script]
read_slang dpin_pkg.sv register_file.sv packet_count_saturation.sv --top packet_count_saturation
prep -top packet_count_saturation

# Paths are taken from the repository root, where sby must be started
[files]
tests/cases/packet_count_saturation.sv
eco:         build/eco/src/rtl/dpin_pkg.sv
eco:         build/eco/src/rtl/register_file.sv
eco_cover:   build/eco/src/rtl/dpin_pkg.sv
eco_cover:   build/eco/src/rtl/register_file.sv
release_1_0: rtl/dpin_pkg.sv
release_1_0: rtl/register_file.sv
