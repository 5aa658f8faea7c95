# ============================================================================
# puppis_trig.toml  Sign-off configuration of the base revision
# ============================================================================

include = "signoff/puppis_trig.limits.toml"
design  = "design.json"

# Built views
[files]
synth = "build/puppis_trig/1_synth.v"
def   = "build/puppis_trig/final.def"
gds   = "build/puppis_trig/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/puppis_trig_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/puppis_trig_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/puppis_trig_capture.sdc"]

# Test modes and test, clock and reset pins, which the specification's
# limits leave to the project: the capture mode runs at the shift clock,
# and every port not named in the limits keeps the tightest functional
# budget of its clock.
[[timing.clock]]
name           = "*"
modes          = ["capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name      = "*"
modes     = ["func", "shift", "capture"]
input_ns  = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver    = "sg13g2_buf_2"
load_ff   = 20

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after the first global placement"
