# ============================================================================
# puppis_trig_150_eco.toml  Sign-off configuration of the grade's ECO revision
# ============================================================================

include = ["signoff/puppis_trig_150_eco.limits.toml", "signoff/puppis_trig_power.toml"]
design  = "grade/design.json"

# Built views. The final netlist is compared with the grade's routed
# netlist, since the revision leaves the function as it was.
[files]
synth = "build/puppis_trig_150/final.v"
def   = "build/puppis_trig_150_eco/final.def"
gds   = "build/puppis_trig_150_eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["grade/eco/constraints/puppis_trig_150_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["grade/eco/constraints/puppis_trig_150_eco_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["grade/eco/constraints/puppis_trig_150_eco_capture.sdc"]

# ----------------------------------------------------------------------------
# Targets of the revision
# ----------------------------------------------------------------------------
# The ADC and trigger-event budgets of the revision, in every mode where
# the grade times these ports, with the base's driver and load.
[[timing.port]]
name     = "adc_*"
modes    = ["func", "shift", "capture"]
input_ns = [0.0, 4.0]
driver   = "sg13g2_buf_2"
load_ff  = 20

[[timing.port]]
name      = "trig_*"
modes     = ["func", "shift", "capture"]
output_ns = [0.0, 4.4]
driver    = "sg13g2_buf_2"
load_ff   = 20

# The revision starts from the grade's routed layout. Only the
# trigger-event pins may change shape, edge and order, because the
# revision moves them to the east edge.
[frozen]
start  = "build/puppis_trig_150/final.def"
keep   = ["ports", "clock_tree", "logic", "outline", "pins", "pin_order"]
except = ["trig_*"]
reason = "the grade's ECO revision moves the trigger-event pins from the north edge to the east edge"

[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 400

# ----------------------------------------------------------------------------
# As in the grade
# ----------------------------------------------------------------------------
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
