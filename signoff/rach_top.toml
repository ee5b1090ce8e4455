include = "signoff/rach_top.limits.toml"
design = "designs/rach_top.json"

[files]
synth = "build/rach_top/1_synth.v"
def = "build/rach_top/6_final.def"
gds = "build/rach_top/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "rach_part"
lef = "build/rach_part/rach_part.lef"
gds = "build/rach_part/6_final.gds"
lib = { slow = "build/rach_part/rach_part_ss.lib", typical = "build/rach_part/rach_part_tt.lib", fast = "build/rach_part/rach_part_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rach_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rach_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# PORT DRIVERS, LOADS AND TEST PORTS
# The locked budgets give the functional delays. The scan ports carry no data in the functional mode and
# take a nominal delay; all ports share one loose budget in scan shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# The interrupt output has the register port's budget.
[[timing.port]]
name = "reg_irq"
modes = ["func"]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# POWER
# Feed points stand for the bump array of the specification: one bump every 50 um, alternating supplies,
# each placed on the nearest M9 strap of its net. The two lists are generated: make top-ir writes them to
# reports/power_sources.toml from the routed top (flow/rach_top/ir.tcl).
[power]
sources.VDD = [["M9", 22.280, 25.000], ["M9", 72.680, 25.000], ["M9", 123.080, 25.000], ["M9", 173.480, 25.000], ["M9", 223.880, 25.000], ["M9", 274.280, 25.000], ["M9", 324.680, 25.000], ["M9", 375.080, 25.000], ["M9", 22.280, 75.000], ["M9", 72.680, 75.000], ["M9", 123.080, 75.000], ["M9", 173.480, 75.000], ["M9", 223.880, 75.000], ["M9", 274.280, 75.000], ["M9", 324.680, 75.000], ["M9", 375.080, 75.000], ["M9", 22.280, 125.000], ["M9", 72.680, 125.000], ["M9", 123.080, 125.000], ["M9", 173.480, 125.000], ["M9", 223.880, 125.000], ["M9", 274.280, 125.000], ["M9", 324.680, 125.000], ["M9", 375.080, 125.000], ["M9", 22.280, 175.000], ["M9", 72.680, 175.000], ["M9", 123.080, 175.000], ["M9", 173.480, 175.000], ["M9", 223.880, 175.000], ["M9", 274.280, 175.000], ["M9", 324.680, 175.000], ["M9", 375.080, 175.000], ["M9", 22.280, 225.000], ["M9", 72.680, 225.000], ["M9", 123.080, 225.000], ["M9", 173.480, 225.000], ["M9", 223.880, 225.000], ["M9", 274.280, 225.000], ["M9", 324.680, 225.000], ["M9", 375.080, 225.000], ["M9", 22.280, 275.000], ["M9", 72.680, 275.000], ["M9", 123.080, 275.000], ["M9", 173.480, 275.000], ["M9", 223.880, 275.000], ["M9", 274.280, 275.000], ["M9", 324.680, 275.000], ["M9", 375.080, 275.000], ["M9", 22.280, 325.000], ["M9", 72.680, 325.000], ["M9", 123.080, 325.000], ["M9", 173.480, 325.000], ["M9", 223.880, 325.000], ["M9", 274.280, 325.000], ["M9", 324.680, 325.000], ["M9", 375.080, 325.000], ["M9", 22.280, 375.000], ["M9", 72.680, 375.000], ["M9", 123.080, 375.000], ["M9", 173.480, 375.000], ["M9", 209.480, 375.000], ["M9", 22.280, 425.000], ["M9", 72.680, 425.000], ["M9", 123.080, 425.000], ["M9", 173.480, 425.000], ["M9", 209.480, 425.000], ["M9", 22.280, 475.000], ["M9", 72.680, 475.000], ["M9", 123.080, 475.000], ["M9", 173.480, 475.000], ["M9", 209.480, 475.000]]
sources.VSS = [["M9", 47.880, 50.000], ["M9", 98.280, 50.000], ["M9", 148.680, 50.000], ["M9", 199.080, 50.000], ["M9", 249.480, 50.000], ["M9", 299.880, 50.000], ["M9", 350.280, 50.000], ["M9", 47.880, 100.000], ["M9", 98.280, 100.000], ["M9", 148.680, 100.000], ["M9", 199.080, 100.000], ["M9", 249.480, 100.000], ["M9", 299.880, 100.000], ["M9", 350.280, 100.000], ["M9", 47.880, 150.000], ["M9", 98.280, 150.000], ["M9", 148.680, 150.000], ["M9", 199.080, 150.000], ["M9", 249.480, 150.000], ["M9", 299.880, 150.000], ["M9", 350.280, 150.000], ["M9", 47.880, 200.000], ["M9", 98.280, 200.000], ["M9", 148.680, 200.000], ["M9", 199.080, 200.000], ["M9", 249.480, 200.000], ["M9", 299.880, 200.000], ["M9", 350.280, 200.000], ["M9", 47.880, 250.000], ["M9", 98.280, 250.000], ["M9", 148.680, 250.000], ["M9", 199.080, 250.000], ["M9", 249.480, 250.000], ["M9", 299.880, 250.000], ["M9", 350.280, 250.000], ["M9", 47.880, 300.000], ["M9", 98.280, 300.000], ["M9", 148.680, 300.000], ["M9", 199.080, 300.000], ["M9", 249.480, 300.000], ["M9", 299.880, 300.000], ["M9", 350.280, 300.000], ["M9", 47.880, 350.000], ["M9", 98.280, 350.000], ["M9", 148.680, 350.000], ["M9", 199.080, 350.000], ["M9", 249.480, 350.000], ["M9", 299.880, 350.000], ["M9", 350.280, 350.000], ["M9", 47.880, 400.000], ["M9", 98.280, 400.000], ["M9", 148.680, 400.000], ["M9", 199.080, 400.000], ["M9", 47.880, 450.000], ["M9", 98.280, 450.000], ["M9", 148.680, 450.000], ["M9", 199.080, 450.000], ["M9", 47.880, 500.000], ["M9", 98.280, 500.000], ["M9", 148.680, 500.000], ["M9", 199.080, 500.000]]

# CROSSINGS
# The register bridge crosses by toggles, each through a two-flop synchronizer; its resets come from the
# bridge's own reset synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request_toggle", "u_reg_bridge.answer_toggle", "u_reg_bridge.main_ready"]
modes = ["func"]
reason = "request and answer toggles of the register bridge, and the main side's ready level"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.irq_level"]
modes = ["func"]
reason = "interrupt level, registered in clk and cleared with the toggles' synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_write", "u_reg_bridge.hold_word", "u_reg_bridge.hold_wdata"]
to = ["u_reg_bridge.access_write", "u_reg_bridge.access_word", "u_reg_bridge.access_wdata"]
modes = ["func"]
reason = "holding registers, loaded before the request toggle and read once the toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.read_hold"]
to = ["u_reg_bridge.reg_rdata"]
modes = ["func"]
reason = "read data held on the main side before the answer toggle, loaded once the toggle has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
to = ["u_reset_sync.*", "u_arm_reset_sync.*", "u_reg_bridge.u_link_reset.*", "u_reg_bridge.u_port_reset.*", "u_reg_bridge.u_reg_reset_main.*"]
modes = ["func"]
reason = "reset synchronizers: asynchronous assertion, release through two flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous clear of the reset pipeline, the port handshake flops and the bridge's toggles; each has its reset value at its D input while the reset ends, so a release near a clock edge keeps that value"

# In functional mode the scan ports have setup false paths, which make scan_in an asynchronous input here.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part_ne.scan_in", "u_part_nw.scan_in", "u_part_se.scan_in", "u_part_sw.scan_in"]
modes = ["func"]
reason = "scan data, which no register takes in functional mode: scan_en holds every scan flop and scan multiplexer on its functional input (make scan-ports proves the structure), so the setup check is false there; hold stays checked and shift mode times the chains"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["desc_data[35]", "desc_data[36]", "desc_data[37]", "desc_data[38]", "desc_data[39]", "desc_data[40]", "desc_data[41]", "desc_data[42]", "desc_data[43]", "desc_data[44]", "desc_data[45]", "desc_data[46]", "desc_data[47]", "desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]", "reg_addr[0]", "reg_addr[1]"]
reason = "reserved descriptor bits, ignored by the specification, and the byte offset of a word-aligned register address"

# PLANTED FAULTS
# The stream slice that keeps its old tlast when it loads the skid register passes every run of the block bench,
# since none holds a skid beat whose tlast differs from the beat before it. The skid bench must catch it.
[[fault]]
name = "slice_skid_tlast"
patch = "tests/cases/faults/slice_skid_tlast.patch"
command = "make bench-skid"
says = "SKID FAIL: result beat"
