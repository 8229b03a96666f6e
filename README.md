# Monocacy-LPM

Monocacy-LPM is the downstream side of a PCIe Gen5 fanout switch: the TLP hold
queues and the link power manager of four x4 downstream ports, in ASAP7 at
1.0 GHz. Each port takes routed TLPs from the switch core on a 128-bit stream,
holds them in posted, non-posted and completion queues in eight SRAMs,
releases them in PCIe order against the link partner's credits, and manages
L0s, L1 and L1.2 with its pair partner. One partition (`lpm_port`) is placed
four times as two mirrored pairs around a spine that fans out the streams,
reports power state and latency tolerance upstream and holds the AHB-Lite
register file.

Release 1.3 is a new layout of both levels, built from RTL that mends two
defects of release 1.2. A TLP could start on `dl<n>_` during an accepted L1
entry, because the release hold after the accept counted link samples taken
before the data-link layer saw the accept, and `up_exit_req` stayed high
while the upstream link idled in L0s, because it forgot an L0 sample taken
while a port's exit was still under way. The Monocacy-LPM integration notes
list the errata of the earlier releases in section 9 (Errata of earlier
releases).

Release 1.3 is signed off. `signoff` gives SIGNOFF PASS at both levels and
every own check of `make signoff` passes. One `make signoff THREADS=8` in a
fresh clone with an empty build folder built both levels as runs 50
(partition) and 51 (top). The clone was made at d02f81a, and the partition's
reroute stage was mended twice and restarted during the run (3b07004,
24eafe0), so the sign-off steps ran at 24eafe0. The figures of both levels
were then recorded with `signoff run --record`, and each level signed off
again against that record. The run record is `runs/release_1_3.rst`. Later
commits add tests and planted faults but no change to the RTL or the flow.
A second `make signoff THREADS=8` in a fresh clone of de33250 built the same
layout as runs 52 and 53, and both levels gave SIGNOFF PASS (30 and 31
checks passed) with the figures of runs 50 and 51. Every own check passed,
the partition testbench included (`runs/bench_mutants.rst`, section 5).
`signoff/pending` is empty.

The release 1.1 ECO is no longer built or checked. Its patches (`eco/`),
scripts (`flow/eco_cones.py`, `flow/eco_top.tcl`, `flow/eco_top.sh`,
`flow/eco_picture.py`) and sign-off configuration
(`signoff/lpm_top-eco1.toml` with its frozen table) stay in the tree and run
at commit ecff24d, where `make eco-gds` builds them.

Power, IR drop and paths through the SRAMs rest on the SRAMs' estimated
power and typical-only timing view, so those figures are estimates. The
partition outline is frozen at 126.576 x 82.080 um and the die at 323.244 x
171.450 um, both goals of the locked limits.

Open or estimated at release 1.3: hold at FF is thin (+4.7 ps in the
partition, +5.5 ps flat, +4.4 ps at the top) and flat setup at SS is +4.2
ps; the partition's patch of posted size clock gates routes clean only
with the reroute stage's narrowed rounds; power, IR drop and paths through
the SRAMs are estimates; gate-level simulation with delays was not run; an
AHB ERROR response under way at a fabric reset ends early; the testbench's
bring-up releases both reset pins together at 10.35 ns, after two rising
edges of `fabric_clk`, so it does not keep the power-up limit of the
Monocacy-LPM interface, section 2 (Clocks and resets), which asks for
`fabric_rst_n` low for four `fabric_clk` cycles before `core_rst_n` rises.
This was found by reading the bench, not by a run.

![Routed top of release 1.3 (run 51): four partitions around the spine](runs/pictures/lpm_top_routed.png)

## Targets and results

Each figure names the run and the commit that gave it; flow runs are
recorded in `runs/`. Partition figures are those of run 50 and top and flat
figures those of run 51, both from the sign-off of 24eafe0 described above.
Bench, mutant and coverage figures come from the `signoff run` of each
level in the same sign-off. Figures that rest on the SRAMs' typical-only
view are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup WNS >= 0 | partition +22.9 ps, top +25.8 ps (partition by its views), flat +4.2 ps | runs 50, 51 | 24eafe0 |
| Hold at FF | >= 0 | partition +4.7 ps, top +4.4 ps, flat +5.5 ps | runs 50, 51 | 24eafe0 |
| Sustained egress per port | >= 126 Gb/s | 127.89 Gb/s | bench, test=workload, runs 50, 51 | 24eafe0 |
| Wake: TLP to exit request | <= 6 cycles | 2 | bench, test=power, runs 50, 51 | 24eafe0 |
| Port exit to upstream exit request | <= 5 cycles | 3 | bench, test=power, runs 50, 51 | 24eafe0 |
| Partition outline | <= 10,390 um2 | 10,389 um2 (126.576 x 82.080 um) | run 50 | 24eafe0 |
| Top outline | <= 55,421 um2 | 55,420 um2 (323.244 x 171.450 um) | run 51 | 24eafe0 |
| Partition utilization | 56% | 56.20% after global placement, 63.51% routed | run 50 | 24eafe0 |
| Plain channels | <= 10 um | 5.016 um pair, 5.040 and 5.028 um port-buffer | run 51 | 24eafe0 |
| SLVT share | <= 32% of cells | 11.09% partition, 7.39% top, 10.69% assembled (routed) | runs 50, 51 | 24eafe0 |
| Partition cells at ORDER_ENTRIES = 32 | about 22,000 | 22,050 without buffers and ties; 31,496 routed | run 50 | 24eafe0 |
| Clock tap spread, SS and FF | <= 20 ps | 5.8 ps SS, 3.6 ps FF | run 51 | 24eafe0 |
| Clock insertion | <= 595 ps | 482.1 ps SS, 292.5 ps FF | run 51 | 24eafe0 |
| Skew across the hierarchy | <= 100 ps | 75.1 ps SS, 49.1 ps FF | run 51 | 24eafe0 |
| Hold buffers | < 10% of cell area | top 6.3%, partition 5.7% | runs 50, 51 | 24eafe0 |
| Static IR drop | <= 3% per rail (0.5% + 2.5%) | partition 0.453% VSS, 0.365% VDD; top 1.962% VSS, 1.657% VDD (estimates) | runs 50, 51 | 24eafe0 |
| Slew at SS | <= 320 ps | partition 296.3 ps worst, top 277.4 ps worst | runs 50, 51 | 24eafe0 |
| Power, TT, workload | estimate | 118.4 mW top, 27.12 mW a partition (estimates) | runs 50, 51 | 24eafe0 |
| Mutants | sign-off bars: 85% all, 70% control | 30 of 30 caught at each level (100%), control 20 of 20 | runs 50, 51 | 24eafe0 |
| Coverage | sign-off bar: 90% lines and branches | 100% lines at both levels; branches 100% partition, 99.7% top | runs 50, 51 | 24eafe0 |

## Use

The test command, as continuous integration runs it:

    make test

Continuous integration runs the bench, mutants, coverage and planted faults
of the sources through `signoff`, the partition's bench, mutants and planted
faults, the partition's own testbench at `ORDER_ENTRIES` of 32 and 64
(`scripts/port_bench.sh`), the four-state reset check, both levels through
placement (the top on the placed partition's abstract), `signoff --early` on
both placed levels and the floorplan and scan check.

| Target | What it builds or runs |
|---|---|
| `make port-place`, `make top-place` | each level through placement |
| `make port-gds port-views` | the routed partition (with a reroute stage in rounds for nets left in router violations, a threshold-voltage ECO and a slew-buffer ECO with its own reroute), its GDS, LEF and a Liberty model per corner |
| `make handoff RUN=N` | the chip hand-off views, standalone constraints (checked port by port against the project's), pin orders and flat timing from the final databases, with a manifest |
| `make top-gds` | the top on the routed partition, with the H-tree, a hold and slew repair stage on the routed top, GDS, netlist and SPEF |
| `make signoff` | both levels from the sources to GDS and both pin orders, then `signoff` on both levels and the project's own checks (scan shift, flat timing with its worst-path excerpt, SLVT share, floorplan, clock figures, four-state reset, partition testbench) |
| `make model` | the Murphi models of the release order and their broken variants |

The build folder is `build/`. Stages are redone when their inputs' content
changes. `THREADS` (default 8) sets the tools' thread count, and the routed
runs in `runs/` were made at 8. A change of `THREADS` redoes every stage
from synthesis, since placement and routing differ with the thread count.
Continuous integration places at four.

## Tools

The project needs the tools below, all installed on the build machine:
Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`), and the sign-off command `signoff`, whose
verdict is the project's sign-off. The ASAP7 kit is taken from the
OpenROAD-flow-scripts platform folder (`$FLOW_HOME/platforms/asap7`).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| sim/ | simulation models of the SRAM macros, and of the clock gate for the project's own simulations |
| tb/ | top-level testbench with its reference model, and the partition's testbench |
| tests/ | counterexamples of the models and the faults that the sign-off plants |
| model/ | Murphi models of the release ordering |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and build helpers |
| signoff/ | sign-off configuration, locked limits and open items |
| eco/ | the release 1.1 ECO's patches, design file and make rules, which run at commit ecff24d |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
