include = "signoff/bfe_slice.limits.toml"
design = "designs/bfe_slice.json"

[files]
synth = "build/bfe_slice/synth/bfe_slice.v"
def = "build/bfe_slice/final/6_final.def"
gds = "build/bfe_slice/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfe_slice.sdc"]

# the aged corners read the kit's views unchanged; the SDC raises their late cell derate
[[corner]]
name = "SS_aged"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "FF_aged"
lib = [
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
  "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# the top's memories, for the testbench that tests the slice where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

# partition budgets: half the period on either side of a slice pin
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "node_id*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*[4]"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings of the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_core_side.response_acknowledge", "u_ring_node.u_ring_side.command_request"]
reason = "the ring node's request and acknowledge levels, each through a three-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_ring_side.command_count", "u_ring_node.u_ring_side.command_data", "u_ring_node.u_ring_side.command_write", "u_ring_node.u_ring_side.command_address"]
reason = "command fields, held by the ring side from its request until the acknowledge, are taken by the core side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_core_side.response_count", "u_ring_node.u_core_side.response_data"]
reason = "response fields, held by the core side from its acknowledge until the next request, are taken by the ring side on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_reset", "ring_reset"]
modes = ["func"]
reason = "each domain's registered reset reaches the other domain only through that domain's reset synchronizer"

# targets of release 1.5, which release 1.6 keeps
[[goal]]
figure = "power_mw"
max = 27.5

[[goal]]
figure = "setup_slack_ns"
min = 0.130

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# faults of the project's own checks, each a bad input from tests/cases
[[fault]]
name = "floorplan_turned_bank"
build = "python3 tests/cases/floorplan/turn_memory.py build/bfe_slice/place/3_place.def --component 'u_acc_bank[2].u_macro' --orient N"
command = "make -o build/bfe_slice/place/3_place.def check-slice"
says = "u_acc_bank[2].u_macro is turned N in the north row"
needs = ["build/bfe_slice/place/3_place.def", "build/bfe_slice/synth/bfe_slice.v"]

[[fault]]
name = "placement_unmatched_port"
patch = "tests/cases/placement_checks/unmatched_port.patch"
command = "make -o build/bfe_slice/place/3_place.def placement-checks-slice"
says = "placement checks of bfe_slice failed"
needs = ["build/bfe_slice/results/asap7/bfe_slice/base/3_place.odb"]

[[fault]]
name = "scan_enable_moved"
build = "sh tests/cases/scan_shift/slice_scan_enable_moved.sh"
command = "make scan-shift GATE_LEVELS=bfe_slice"
says = "scan-shift bfe_slice: FAIL"
needs = ["build/bfe_slice/final/6_final.v"]

[[fault]]
name = "credit_unknown_after_reset"
build = "sh tests/cases/reset_x/slice_credit_unknown.sh"
command = "make reset-x GATE_LEVELS=bfe_slice"
says = "in_credit is x"
needs = ["build/bfe_slice/final/6_final.v"]

[[fault]]
name = "model_without_completion_hold"
patch = "tests/cases/models/no_completion_hold.patch"
command = "make -s build/model/slice_pipeline_control.done"
says = "model slice_pipeline_control: FAIL"

[[fault]]
name = "bank_read_every_step"
patch = "tests/cases/bank_reads/read_every_step.patch"
command = "make bank-reads"
says = "bank-reads: FAIL, count mismatch"
