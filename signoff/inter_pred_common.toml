# Inter prediction unit sign-off, common to both speed grades

# In scan shift the three clocks come from one tester clock, in phase, so their
# paths are timed together there. Elsewhere every crossing is bounded.
related_clocks = [["clk", "pclk", "tck"]]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops are swapped for scan flops after the floorplan and stitched into 16 chains after placement, so the RTL leaves scan_in unread and ties scan_out low. The reset synchronizers' flops stay out of the chains because test mode bypasses them. The TAP flops that trst_n clears stay out because DFFASRHQNx1 has no scan twin and trst_n holds them cleared while the chains shift."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each is a DLLx1 lockup latch where a scan chain passes from one clock domain to the next. It is clocked by the launching domain and transparent in its low phase, so the capturing flop takes the bit at the next rising edge whatever the skew between the domains."

# Constant AXI fields
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst", "axi_arid"]
reason = "every read is an INCR burst of 16-byte beats with ID 0, and AXI4 requires these fields to be driven"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every read address is 16-byte aligned"

[[allow]]
what = "constant_output"
names = ["axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "a burst reads one row of a window region, which is at most eight beats"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = [
  "cmd_data[102]", "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]",
  "cmd_data[107]", "cmd_data[108]", "cmd_data[109]", "cmd_data[110]", "cmd_data[111]",
  "cmd_data[112]", "cmd_data[113]", "cmd_data[114]", "cmd_data[115]", "cmd_data[116]",
  "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]", "cmd_data[121]",
  "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]",
  "cmd_data[127]",
]
reason = "bits 127:102 are reserved in every command beat"

[[allow]]
what = "unread_input"
names = [
  "tpl_data[10]", "tpl_data[11]", "tpl_data[12]", "tpl_data[13]", "tpl_data[14]", "tpl_data[15]",
  "tpl_data[26]", "tpl_data[27]", "tpl_data[28]", "tpl_data[29]", "tpl_data[30]", "tpl_data[31]",
  "tpl_data[42]", "tpl_data[43]", "tpl_data[44]", "tpl_data[45]", "tpl_data[46]", "tpl_data[47]",
  "tpl_data[58]", "tpl_data[59]", "tpl_data[60]", "tpl_data[61]", "tpl_data[62]", "tpl_data[63]",
]
reason = "bits 15:10 of each template lane are ignored, since samples are 10 bits"

[[allow]]
what = "unread_input"
names = [
  "axi_rdata[10]", "axi_rdata[11]", "axi_rdata[12]", "axi_rdata[13]", "axi_rdata[14]",
  "axi_rdata[15]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[28]", "axi_rdata[29]",
  "axi_rdata[30]", "axi_rdata[31]", "axi_rdata[42]", "axi_rdata[43]", "axi_rdata[44]",
  "axi_rdata[45]", "axi_rdata[46]", "axi_rdata[47]", "axi_rdata[58]", "axi_rdata[59]",
  "axi_rdata[60]", "axi_rdata[61]", "axi_rdata[62]", "axi_rdata[63]", "axi_rdata[74]",
  "axi_rdata[75]", "axi_rdata[76]", "axi_rdata[77]", "axi_rdata[78]", "axi_rdata[79]",
  "axi_rdata[90]", "axi_rdata[91]", "axi_rdata[92]", "axi_rdata[93]", "axi_rdata[94]",
  "axi_rdata[95]", "axi_rdata[106]", "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]",
  "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]",
  "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]",
]
reason = "bits 15:10 of each reference sample are ignored, since samples are 10 bits"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_rid"]
reason = "APB registers are 32-bit words, so address bits 1:0 are ignored, and every read has ID 0, so the returned ID carries nothing"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "rst_n and presetn are each sampled by three flops of their own clock with no asynchronous clear, and the raw rst_n reaches the APB domain only through a sync_cell"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in test mode the synchronized resets are taken straight from their ports so that scan controls them, and the tester holds them steady"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "bist"]
reason = "IEEE 1149.1 TRST clears the TAP state, instruction and BIST request flops directly, with no release synchronizer so that the first TMS edge counts, and its recovery and removal are timed against tck"

# Synchronized control and status
[[crossing]]
scheme = "synchroniser"
from = [
  "u_apb_registers.enable_q*", "core_busy*", "busy_or_ready*", "u_window_fetch.axi_error*", "u_tap_controller.run_q*",
  "u_memory_bist.done_q*", "u_memory_bist.active_q*", "u_tap_controller.u_done_sync.q*",
]
reason = "CTRL.ENABLE, the core's two busy flags and AXI error flag, BIST RUN, BIST DONE and BUSY, and the TAP's synchronized DONE back into the core each pass a two-flop sync_cell"

# Data held while a synchronized flag qualifies it
[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.cfg_q*"]
gated_by = ["u_enable_sync.q*"]
reason = "the configuration changes only while CTRL.ENABLE is low or at an APB reset, which clears ENABLE at the same edge, and the core copies it only while the synchronized ENABLE is high and the core holds no command, then takes commands only while ENABLE is still seen high two edges after the copy, so a copy taken across a change is never used"

[[crossing]]
scheme = "qualified"
from = ["u_tap_controller.mask_q*"]
gated_by = ["u_memory_bist.u_run_sync.q*"]
reason = "the BIST mask is sampled once, on the rise of the synchronized RUN"

[[crossing]]
scheme = "qualified"
from = ["u_memory_bist.fail_q*", "u_memory_bist.fail_addr_q*", "u_memory_bist.pass_q*"]
gated_by = ["u_tap_controller.u_done_sync.q*"]
reason = "the BIST results hold from before DONE rises until the TAP's synchronized DONE has been seen low in the core, a core reset included, and the TAP captures them only while that synchronized DONE is high"

# Coverage
[[coverage.exclude]]
module = "interpolator"
text = ["scaled_y[i] < -18'sd32768"]
reason = "The lower clip of the vertical stage cannot be reached. With 10-bit samples the most negative vertical sum over every pair of luma or chroma phases scales to -16880, about half of -32768, so only the upper clip can act."
