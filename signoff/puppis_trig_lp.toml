# ============================================================================
# puppis_trig_lp.toml  Sign-off configuration of the low-power version
# ============================================================================

include = ["signoff/puppis_trig_lp.limits.toml", "signoff/puppis_trig_power.toml"]
design  = "lp/design.json"

# Built views. The final layout's folder may be given with -D final=FOLDER.
[vars]
final = "build/puppis_trig_lp"

[files]
synth = "build/puppis_trig_lp/1_synth.v"
def   = "$final/final.def"
gds   = "$final/final.gds"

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

# The version is a drop-in for the base revision's slot, so its ports, pins,
# pin order and outline are those of release 1.1's routed layout. Everything
# inside the core is built afresh from the version's RTL.
[frozen]
start  = "build/puppis_trig_arming/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power version replaces the base revision with arming on the chip without a change to the chip's floorplan"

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

# The project's core reset testbench, through the ports alone. Its start
# runs catch a core port that arms before the bridge has seen a core reset,
# and its capture runs a core reset released ahead of the clocked reset.
[[extra_bench]]
top      = "tb_core_reset"
files    = ["tb/tb_core_reset.sv"]
plusargs = ["+test=start", "+test=reset_capture"]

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

# Crossings
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["shift", "capture"]
reason = "in test mode the reset ports act on the flops directly and are held static while a pattern is shifted or captured"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "outside reset pins, released through two-stage reset synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req", "u_core_port.ack"]
reason = "request and acknowledge of the four-phase handshake, two stages each"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.u_core_flag_sync.second_stage"]
reason = "core-in-reset flag of the bridge, which the core port waits for after its reset, two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "request fields held stable while req is high, read only while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.bus_rdata", "u_core_port.ack_error"]
reason = "response held while ack is high, loaded by the bridge only once the synchronized ack is seen"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "transfers are whole words, so the byte offset within a word is ignored"
