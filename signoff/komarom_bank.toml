include = ["signoff/komarom_bank.limits.toml", "signoff/komarom_bank.bumps.toml"]
design = "design.json"
patience = 4

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# macros
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]
lib = { slow = "build/views/fakeram7_256x256.lib", typical = "build/views/fakeram7_256x256.lib", fast = "build/views/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

# power window of the workload run
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# SRAM power per instance: the stated figure for an access every cycle times the busiest instance's
# accesses per cycle in the peak window, as test=workload counts them at the macros' enables. A read
# and a write of the two-port register file count as one access each. The lib entries above carry
# no power groups, so this is the SRAMs' only power.
# data way: 4.0 mW x data_macro_access_rate 0.1267 (38 reads in 300 cycles)
macro_mw.fakeram7_256x256 = 0.507
# tag: 1.5 mW x tag_macro_access_rate 0.2533 (76 reads)
macro_mw.fakeram7_64x256 = 0.38
# directory: 1.2 mW x dir_macro_access_rate 1.0 (150 reads and 150 writes)
macro_mw.fakeregfile_128x64 = 1.2

# Header bits that the bank never varies (interface description, Flits and messages). The header bits
# that it never reads need no entry: synthesis keeps every ingress register (flow/keep_registers.tcl),
# so those inputs now reach a register, whose output nothing reads.
[[allow]]
what = "constant_output"
names = ["mesh_req_out_flit[279]", "mesh_rsp_out_flit[279]", "mesh_snp_out_flit[279]"]
reason = "src bit 7: the bank's node number is the 7-bit cfg_bank_id"

[[allow]]
what = "constant_output"
names = ["mesh_snp_out_flit[262]", "mesh_snp_out_flit[263]", "mesh_snp_out_flit[264]", "mesh_snp_out_flit[265]"]
reason = "txn bits 7:4 of the bank's own snoops, which carry the index of one of its 16 table entries"

[[allow]]
what = "constant_output"
names = ["mesh_snp_out_flit[268]", "mesh_snp_out_flit[269]", "mesh_snp_out_flit[270]", "mesh_snp_out_flit[271]",
  "mesh_rsp_out_flit[271]"]
reason = "opcode bits that the bank's messages on that network never vary: snp opcodes are 32 to 35 and rsp opcodes 16 to 25"

# crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cross_request", "u_core_regs.cross_acknowledge", "u_ring.hold", "u_core_reset_sync.second_q*"]
reason = "request and acknowledge of the ring handshake, the HOLD bit and the core reset state, each through komarom_sync; the netlist names the first three registers after the ports they drive"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_write", "u_ring.cross_reg", "u_ring.cross_wdata", "u_core_regs.cross_status", "u_core_regs.cross_rdata"]
reason = "held while the synchronized request or acknowledge is up; the netlist names these registers after the ports they drive"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous resets into the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins reset the registers directly"

[[crossing]]
scheme = "static"
from = ["cfg_bank_id"]
reason = "strap tied at the tile, stable while either reset is released"

# The plan's memory fill rate: 16 entries over the memory round trip plus the bank's own cycles,
# bound by rsp at 0.5 lines a cycle.
[[goal]]
figure = "bench_memory_fills_per_100_cycles"
min = 50

# scan ports outside shift: the chain ends still drive scan_out, the core chains against clk and
# the ring chain against ring_clk
[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_in[15]"
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_out[15]"
modes = ["func", "bist"]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan chains, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by flow/scan_stitch.tcl after global placement; the RTL leaves scan_in unread and ties scan_out low"
