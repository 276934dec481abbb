# BEAMISH-CSCE sign-off configuration, following the implementation

include = "signoff/csce.limits.toml"
design = "design.json"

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
