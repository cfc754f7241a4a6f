include = "signoff/cme_top.limits.toml"
design = "designs/cme_top_diffwtd.json"
patience = 3

# the final drop's own build, beside the first stepping's
[files]
synth = "build/cme_top_diffwtd/1_synth.v"
odb = "build/cme_top_diffwtd/final.odb"
gds = "build/cme_top_diffwtd/final.gds"

# pins and outline held to the first stepping's routed top
[frozen]
start = "build/cme_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final drop closes in the first stepping's die with every pin position identical to it"

[[mode]]
name = "func"
sdc = ["constraints/cme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cme_top.shift.sdc"]

# the functional ports keep their budgets while the chains shift
[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cand_*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# scan pins, within the engines' pin budget in func and at 3 ns in shift
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# test mode bypasses both reset synchronizers, so the tester drives every reset directly
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan test, and the tester changes the resets only while both clocks are stopped"

# each reset enters through its own reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring_rst_n is asserted asynchronously and released through u_ring_reset"

# configuration from the ring clock to the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.ring_request_q_reg"]
reason = "configuration request into u_cdc_config.u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_config.ring_held_q[*]_reg"]
reason = "configuration held from the request until the acknowledge returns, captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_config.core_acknowledge_q_reg", "u_cdc_config.core_request_q_reg"]
reason = "configuration acknowledge and the core's request for the whole configuration, each into its own sync_2ff on the ring clock"

# status from the core clock to the ring clock
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_status.core_request_q_reg"]
reason = "status request into u_cdc_status.u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_status.core_held_q[*]_reg"]
reason = "status held from the request until the acknowledge returns, captured on the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_status.ring_acknowledge_q_reg"]
reason = "status acknowledge into u_cdc_status.u_sync_acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage_2_reg"]
modes = ["func"]
reason = "core reset level into u_cdc_status.u_sync_core_reset, which clears the ring side's status while the core is in reset; a reset too short for the ring clock to see leaves a status that is still within the STATUS age limit"

# test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by case analysis in each mode and changed only between scan test and functional operation"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after synthesis and stitches the top's two chains after global placement"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cme_engine"
lef = "build/cme_engine_diffwtd/views/cme_engine.lef"
gds = "build/cme_engine_diffwtd/final.gds"
lib = { slow = "build/cme_engine_diffwtd/views/cme_engine_slow.lib", typical = "build/cme_engine_diffwtd/views/cme_engine_typical.lib", fast = "build/cme_engine_diffwtd/views/cme_engine_fast.lib" }

[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"
