# BEAMISH-CSCE sign-off configuration, following the implementation

include = "signoff/csce.limits.toml"
design = "design.json"

# cfg_clk comes from core_clk's generator at half its rate with aligned
# edges, and the crossings between them are timed with one core period
# (BEAMISH-CSCE architecture, Clocks, modes and resets)
related_clocks = [["cfg_clk", "core_clk"]]

# Stage of the layout under judgement, 6_final once routed
[vars]
stage = "6_final"

[files]
synth = "build/csce/1_synth.v"
odb = "build/csce/$stage.odb"
gds = "build/csce/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/csce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csce_shift.sdc"]

# The flow reads this copy, whose input pins carry a gate area for antenna repair
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/csce/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Hand-off views, committed by make handoff and rebuilt by make views
[[rebuilt]]
committed = "handoff/csce.lef"
built = "build/csce/views_out/csce.lef"

[[rebuilt]]
committed = "handoff/csce_*.lib"
built = "build/csce/views_out/csce_*.lib"

[[rebuilt]]
committed = "handoff/csce_*.sdc"
built = "build/csce/views_out/csce_*.sdc"

# Address and mask pins
[[timing.macro_pin]]
name = ["u_est_store.sram_*.sram_macro/addr0*", "u_est_store.sram_*.sram_macro/addr1*", "u_est_store.sram_*.sram_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, the edge of its only characterised slew, which no kit cell drives at the slow corner; the SDC's 0.75 ns binds them instead"

# Port budgets in scan shift, as the tester drives them on scan_clk,
# resets first since smp_rst_n also matches smp_*
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Scan ports in the functional mode, where the chains are unused
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.3]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.3]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted after synthesis, and scan_out is tied low in the RTL"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a reset_sync on the clock of each domain that it resets"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "in test mode reset_sync passes the port straight through, and the tester drives it on scan_clk with recovery and removal timed"

# Sample clock status
[[crossing]]
scheme = "synchroniser"
from = ["smp_clk_valid"]
reason = "outside pin with no timing relation to any clock, sampled by sync_2ff in the sample and core domains"

# Sample FIFO and sample domain status, through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_pointer_gray[*]_reg", "u_fifo.read_pointer_gray[*]_reg",
  "u_fifo.write_request_reg", "u_fifo.write_acknowledge_reg",
  "u_fifo.read_request_reg", "u_fifo.read_acknowledge_reg", "u_fifo.overflow_toggle_reg",
  "u_ctrl.fifo_write_allow_reg", "u_ctrl.refused_gray_sample[*]_reg",
  "u_ctrl.smp_enable_reg", "u_ctrl.smp_run_reg", "u_ctrl.smp_reset_done_reg"]
reason = "Gray pointers, handshake requests and acknowledges, and run and status levels between the sample and core domains, each into a sync_2ff (BEAMISH-CSCE architecture, Clocks, modes and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage[*]_reg"]
reason = "FIFO words, read in the core domain only below the synchronized write pointer and only with no flush outstanding. The words have no reset, so no reset used alone changes a word that the core domain may be reading (BEAMISH-CSCE specification, Sample FIFO)"

# Chains that end on a sample-domain flop
# Stitching picks the last flop of a chain by its place, which moves with
# each netlist, so the entry names the capture unit's registers. Each name
# must take a crossing, so a chain that ends in another unit needs it added.
[[crossing]]
scheme = "other"
from = ["u_capture.*_reg"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read only in scan shift, on scan_clk; the functional mode's budget on it against core_clk is no path that carries data"

# Register interface bits that the register map leaves unused
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]", "axi_rdata[26]", "axi_rdata[27]"]
reason = "every access answers OKAY, and no register of the map has a bit 26 or 27 that can be 1 (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[2]",
  "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]",
  "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]"]
reason = "registers are whole words, and no writable field of the map lies in bits 14 to 27 or needs byte lane 2 alone (doc/interface.rst)"
