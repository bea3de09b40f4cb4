include = "signoff/bfsync_lane.limits.toml"
design = "designs/bfsync_lane.json"

[vars]
build = "build"

[files]
synth = "$build/bfsync_lane/synth.v"
def = "$build/bfsync_lane/final.def"
gds = "$build/bfsync_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bfsync_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bfsync_lane_shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rx_data*", "rx_ctrl*", "scan_in[0]", "scan_in[1]", "scan_out[0]", "scan_out[1]"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["core_rst_n", "eb_*", "smp_*", "sym_*", "cfg_*", "scan_in*", "scan_out*"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = ["scan_en"]
input_pct = [0, 40]

[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register bus is 32 bits wide, and the lane's writable fields use bits 8:0 of it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset.stage"]
modes = ["func"]
reason = "the rx reset is asynchronous at the port and enters its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.write_gray", "u_eb.read_gray"]
reason = "Gray-coded buffer pointers, which change one bit per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.rx_hold", "u_eb.core_hold"]
reason = "hold-off flags, levels that stay up for at least two cycles of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_eb.align_toggle", "u_eb.cgs_lost_toggle", "u_eb.overflow_toggle"]
reason = "receiver events carried as toggles, one change per event"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.cgs_q"]
reason = "code-group sync, a level"

[[crossing]]
scheme = "qualified"
from = ["u_eb.g_entry[*].start", "u_eb.g_entry[*].frame", "u_eb.g_entry[*].data"]
to = ["u_eb.ready", "u_eb.rd_data", "u_eb.data_index", "u_eb.rd_valid"]
reason = "a buffer entry is written before the synchronized write pointer shows it and holds until the read pointer has passed it"

# The directed cases of tests/cases/lane, run by the same bench, so that they count for the
# mutants and coverage of a whole run; a release counts the twelve runs alone. The list
# repeats the case files.
[[extra_bench]]
top = "bfsync_lane_tb"
files = ["model/bfsync_model.sv", "model/bfsync_lane_model.sv", "tb/lane/bfsync_lane_tb.sv"]
plusargs = ["+test=core_reset +free_edges", "+test=early_peak", "+test=idle_input", "+test=long_prefix_noise",
            "+test=noisy_copies +seed=54 +noise_seed=54", "+test=noisy_copies +seed=1170 +noise_seed=1170 +data_seed=1170",
            "+test=realign_flush", "+test=tied_lock_probe",
            "+test=timing_step", "+test=timing_step_early"]
