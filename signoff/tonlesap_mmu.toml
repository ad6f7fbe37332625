# tonlesap_mmu: the implementation's part of the sign-off configuration
include = ["signoff/tonlesap_mmu.limits.toml", "signoff/tonlesap_mmu.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/1_synth.v"
odb = "build/flow/final/final.odb"
gds = "build/flow/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# Ports and clocks that the locked limits leave to the implementation
[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.075]

# Budgets of the functional ports hold in the test modes too
[[timing.port]]
name = "eng*"
modes = ["shift", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ptw_*"
modes = ["shift", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "inv_*"
modes = ["shift", "bist"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Test access port, a quarter of the tck period each way
[[timing.port]]
name = "tms"
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdi"
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tdo"
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan ports
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Clocks and raw resets
[[timing.port]]
name = "mclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "mrst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# Clock-domain crossings

# Raw resets
[[crossing]]
scheme = "reset"
from = ["mrst_n"]
to = ["u_reset_ctrl.u_reset_sync.first_stage"]
modes = ["func"]
reason = "mrst_n is asynchronous and goes through a two-stage synchronizer in mclk, then the 16-cycle stretch"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_regs.u_reset_sync.first_stage"]
modes = ["func"]
reason = "hresetn is asynchronous and goes through a two-stage synchronizer in hclk"

# Memory BIST keeps scan_en low, so the reset synchronizers work as in func.
[[crossing]]
scheme = "reset"
from = ["mrst_n", "hresetn"]
to = ["u_reset_ctrl.u_reset_sync.first_stage", "u_ahb_regs.u_reset_sync.first_stage"]
modes = ["bist"]
reason = "in memory BIST the raw resets reach the same two-stage synchronizers as in functional mode, with the chains off"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP flip-flops asynchronously, so that the TAP and the BIST select clear with tck stopped as IEEE 1149.1 requires, and the TAP is off the scan chains"

# Levels and toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.command_request", "u_ahb_regs.shootdown_request"]
reason = "command and shootdown requests are levels held until acknowledged, into the register bridge's two-stage synchronizers in mclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.command_acknowledge", "u_reg_bridge.shootdown_acknowledge", "u_reg_bridge.shootdown_running", "u_reg_bridge.shootdown_finished_toggle", "u_reg_bridge.fault_toggle", "u_reg_bridge.overflow_toggle", "u_reset_ctrl.reset"]
reason = "acknowledgments, the running level, the done and fault toggles and the stretched mclk reset cross as levels into the AHB slave's two-stage synchronizers in hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_select"]
to = ["u_reset_ctrl.u_bist_sync.first_stage"]
reason = "the BIST select is a level set through the TAP and held for the whole test, synchronized into mclk by two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done", "u_mbist.fail_status"]
to = ["u_tap.u_status_sync.first_stage"]
reason = "BIST done and fail flags are levels held until the select falls, and the fail flags settle two cycles before done, so the TAP samples them through two-stage synchronizers in tck"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.command_index", "u_ahb_regs.command_data", "u_ahb_regs.shootdown_request_space"]
to = ["u_reg_bridge.command_index_held", "u_reg_bridge.command_data_held", "u_reg_bridge.shootdown_space"]
reason = "mclk captures each word three mclk edges after its request rises, once the synchronized request is seen. The shootdown space is held while its request is high, and the request stays up through an hclk reset until the acknowledge. Command index and data load only as an mclk transfer starts, so after an hclk reset drops a command request they hold until the next transfer, at least 3 hclk cycles later given the 4-cycle minimum of hresetn"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.command_response", "u_reg_bridge.shootdown_finished_space", "u_reg_bridge.shootdown_space"]
to = ["u_ahb_regs.response_held", "u_ahb_regs.last_space", "u_ahb_regs.shootdown_request_space"]
reason = "the command response, the finished space and the running space are held in mclk, and hclk captures them on the synchronized acknowledge, done toggle and running level"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes only ahb_haddr[7:0], and the interconnect selects it with ahb_hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "bursts are taken as a series of single transfers, and ahb_hburst and ahb_hprot are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bursts are taken as single transfers, so NONSEQ and SEQ are served alike and only ahb_htrans[1] is decoded, while IDLE and BUSY get a zero-wait OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable field above bit 17"

[[allow]]
what = "unread_input"
names = ["ptw_fill_data[0]", "ptw_fill_data[1]", "ptw_fill_data[2]", "ptw_fill_data[3]", "ptw_fill_data[4]", "ptw_fill_data[5]", "ptw_fill_data[6]", "ptw_fill_data[7]", "ptw_fill_data[8]", "ptw_fill_data[9]", "ptw_fill_data[10]", "ptw_fill_data[11]", "ptw_fill_data[12]", "ptw_fill_data[13]", "ptw_fill_data[14]", "ptw_fill_data[15]", "ptw_fill_data[16]", "ptw_fill_data[17]", "ptw_fill_data[18]", "ptw_fill_data[19]", "ptw_fill_data[20]", "ptw_fill_data[21]", "ptw_fill_data[22]", "ptw_fill_data[23]", "ptw_fill_data[24]"]
reason = "bits 24:0 of the fill word are reserved and ignored"
