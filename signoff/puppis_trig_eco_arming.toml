# ============================================================================
# puppis_trig_eco_arming.toml  Sign-off configuration, ECO revision with arming
# ============================================================================

include = ["signoff/puppis_trig_eco_arming.limits.toml", "signoff/puppis_trig_power.toml"]
design  = "eco/arming/design.json"

# Built views. The final netlist is compared with the patched RTL
# resynthesized, since the change alters the function.
[files]
synth = "build/puppis_trig_arming/1_synth.v"
def   = "build/puppis_trig_eco_arming/final.def"
gds   = "build/puppis_trig_eco_arming/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["eco/constraints/puppis_trig_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/constraints/puppis_trig_eco_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["eco/constraints/puppis_trig_eco_capture.sdc"]

# ----------------------------------------------------------------------------
# Targets of the revision
# ----------------------------------------------------------------------------
# The ADC and trigger-event budgets of the ECO revision, in every mode where
# the base revision times these ports, with the base's driver and load.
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

# The change starts from the ECO revision's routed layout and adds cells
# only. The new registers are extra sinks of existing clock nets. Logic and
# netlist are not kept, because the change alters the function, and equiv
# against the patched RTL resynthesized stands in for them.
[frozen]
start  = "build/puppis_trig_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_core_regs.pre_count[0]$_DFFE_PP0P_", "u_core_regs.pre_count[1]$_DFFE_PP0P_",
    "u_core_regs.pre_count[2]$_DFFE_PP0P_", "u_core_regs.pre_count[3]$_DFFE_PP0P_",
    "u_core_regs.pre_count[4]$_DFFE_PP0P_", "u_core_regs.pre_count[5]$_DFFE_PP0P_",
    "u_core_regs.pre_count[6]$_DFFE_PP0P_", "u_core_regs.pre_count[7]$_DFFE_PP0P_",
    "u_core_regs.pre_count[8]$_DFFE_PP0P_",
    "u_datapath.u_compare.compare_armed$_DFF_PP0_",
    "u_datapath.u_edge_qual.qualifier_armed$_DFF_PP0_",
    "u_datapath.u_edge_qual.armed$_DFFE_PP0P_",
]
reason = "the twelve new registers of the change are added sinks on existing leaf nets of their clocks"

[[goal]]
figure = "cells_touched"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 400

# ----------------------------------------------------------------------------
# As in the base revision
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
