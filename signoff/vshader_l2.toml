include = ["signoff/vshader_l2.limits.toml", "$power"]
design = "build/l2/src/design.json"
# Every tool's own time-out taken four times, which is at least three times the latest end of its
# group of checks in a recorded run.
patience = 4

[files]
synth = "build/l2/flow/synth.v"
def = "build/l2/flow/final.def"
gds = "build/l2/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vshader.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vshader_shift.sdc"]

# MACROS
# The platform's single-port Liberty files give A_DOUT a capacitance limit of 6.4e-14 pF, so those two
# take the kit's views, whose limit is 0.064 pF.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# BENCHES
# The enable checks bind probes to the kit's clock-gate and SRAM cells, which the main bench may not
# do, so they run as a second bench of the same top, from the derivative's copy of the enable bench.
[[extra_bench]]
top = "vshader_tb"
files = ["model/vs_model_pkg.sv", "tb/vs_asm_pkg.sv", "tb/vs_bench_pkg.sv", "tb/vs_bench_if.sv", "build/l2/src/tb/vs_enable_pkg.sv", "build/l2/src/tb/vs_env_pkg.sv", "build/l2/src/tb/vshader_tb.sv", "build/l2/src/tb/vs_enable_probes.sv"]
plusargs = ["+test=control +enables", "+test=resets +enables", "+test=stalls +seed=1 +enables", "+test=runctl +enables", "+test=ring +enables", "+test=errors +enables"]

# The restart after an error, with a CTRL write served at each edge from 1 to 20 after the error,
# with and without stalls and for an error found in the wait. Its probes on the clock-gate cell time
# the error and calibrate the ring's latency, so nothing inside the design is named.
[[extra_bench]]
top = "vs_restart_tb"
files = ["model/vs_model_pkg.sv", "tb/vs_asm_pkg.sv", "tb/vs_bench_pkg.sv", "tb/vs_bench_if.sv", "build/l2/src/tb/vs_enable_pkg.sv", "build/l2/src/tb/vs_env_pkg.sv", "build/l2/src/tb/vs_restart_pkg.sv", "build/l2/src/tb/vs_restart_probes.sv", "build/l2/src/tb/vs_restart_tb.sv"]
plusargs = ["+test=restart +seed=1", "+test=restart +seed=2"]

# The derivative's directed cases: read-to-write distances on the register-file SRAMs, swizzles that
# read the destination, the dot product across its passes, branches after a compare of vertex 15,
# streams by pass, the drain window, fetch and read counts, START_PC between batches, the timing of
# a starved IN or OUT that a branch chooses, ring requests during a core reset, with both resets or
# the core reset alone and the core clock stopped or running, none of which may be performed, the
# order of responses behind a store read, the batch start under store reads in the wait, store
# reads across core reset pulses shorter than a clk period, and a ring reset pulse over one ring
# edge swept across a core reset pulse.
[[extra_bench]]
top = "vs_l2_tb"
files = ["model/vs_model_pkg.sv", "tb/vs_asm_pkg.sv", "tb/vs_bench_pkg.sv", "tb/vs_bench_if.sv", "build/l2/src/tb/vs_enable_pkg.sv", "build/l2/src/tb/vs_env_pkg.sv", "tb/l2/vs_l2_pkg.sv", "tb/l2/vs_l2_probes.sv", "tb/l2/vs_l2_tb.sv", "build/l2/src/tb/vs_enable_probes.sv"]
plusargs = ["+test=distance", "+test=swizzle", "+test=dot", "+test=branch", "+test=starve", "+test=streams", "+test=drain", "+test=fetch", "+test=reads", "+test=startpc", "+test=branchstream", "+test=loopreset", "+test=lookahead", "+test=jointreset", "+test=corereset", "+test=order", "+test=waitreads", "+test=shortread", "+test=ringpulse", "+test=dot +enables", "+test=streams +enables", "+test=workload", "+test=random +seed=3"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin after the floorplan, and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_request_wr.wr_gray", "u_ring.u_request_rd.rd_gray", "u_ring.u_response_wr.wr_gray", "u_ring.u_response_rd.rd_gray"]
reason = "Gray-coded pointers of the request and response FIFOs between ring_clk and clk, one bit changing per push or pop"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_port_reset.released"]
reason = "the core reset asserted at once, followed on the ring side so that the node refuses requests during a core reset whether or not the core clock runs (doc/interface.rst, Ring requests during a core reset)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_core_reset_view.q"]
reason = "the ring side's view of the core reset, followed back on clk so that after a core reset the core serves requests only once the view has ended (doc/specification.rst, Ring node)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_wr.g_entry*", "u_ring.u_response_wr.g_entry*"]
reason = "FIFO words, read only once the write pointer that covers them has passed the reader's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_void*"]
reason = "marks on the request FIFO's entries, cleared with the entry's word before the write pointer covers it and set only while the ring side sees the core in reset; the core acts on a mark only in its own reset, or once the view has held for four cycles or has ended"

[[crossing]]
scheme = "reset"
from = ["u_ring.crossing_request_n"]
modes = ["func"]
reason = "the crossing reset, decided on ring_clk from both resets, clears the core half at once and is released there through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
gated_by = ["u_core_reset.released", "u_ring_edge_reset.released"]
reason = "asynchronous reset pins, each taken through synchronizers on the clock of every domain it reaches; the synchronizers that assert at a clock edge ignore their pulse catcher while their own output holds the domain in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the registers take the resets straight from the pins, which the tester holds inactive while shifting"

# DECKS
# Over 10,000 cells the kit's extra rules run as at a release, which leaves them out; they took 87
# minutes on one core here.
[decks]
extra_rules = false

# The chip's feed points on the derivative's own straps.
[vars]
power = "signoff/vshader_l2_power.toml"
