# Modes, macros, crossings, power workload and coverage settings of fhc_slice, shared by the base and its ECOs

[[mode]]
name = "func"
sdc = ["constraints/fhc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; functional mode holds both scan inputs at 0"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, each taken by a two-stage reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req", "u_apb_regs.cfg_keep", "u_apb_regs.cnt_req", "u_apb_regs.tw15_req",
  "u_apb_regs.tw30_req", "u_clock_reset.frame_err", "u_clock_reset.quarter_in_reset", "u_datapath_regs.cfg_ack",
  "u_datapath_regs.cnt_ack", "u_ifft15.u_twiddle_port.tw_ack", "u_ifft30.u_twiddle_port.tw_ack",
  "u_symbol_timer.symbol_err", "u_combiner.saturated"]
reason = "request and acknowledge levels of the four APB handshakes, the level that keeps the committed configuration through rst_n, the sticky status bits read over APB, and the divided-domain reset level, each taken by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_reset_sync.sync_stage2"]
reason = "the fast-domain reset, synchronized again in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_addr", "u_apb_regs.cfg_committed"]
reason = "twiddle and counter request fields and the committed configuration, held unchanged from before the request is raised until its acknowledge has been seen, and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_datapath_regs.cnt_data", "u_ifft15.u_twiddle_port.tw_rdata", "u_ifft30.u_twiddle_port.tw_rdata"]
to = ["u_apb_regs.apb_prdata"]
reason = "read data held from before the acknowledge is raised until the request falls, and loaded into apb_prdata on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits select nothing"

[[coverage.exclude]]
module = "nco_sine_rom"
text = ["default: value = 15'd0;"]
reason = "nco_mixer forms the index as r or 512 - r with r below 512, so it never exceeds 512 and no input reaches the default item"
