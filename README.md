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

Release 1.1 is the release 1.0 design with errata F1 and F2 fixed by a
functional ECO on the routed top of release 1.0 (`runs/release_1_1.rst`).
The RTL of 1.0 stays as released. The RTL and bench changes are patches in
`eco/`, which make applies to a copy. `flow/eco_cones.py` plans the ECO
against the release's top netlist: the release's configuration word
multiplexer stays and reads the patch's one-hot word in place of the dirty
bits, and the rest of the changed logic is copied from the synthesized
patch. `flow/eco_top.tcl` applies the plan to the release's top database:
190 cells added, 32 removed, none moved, 4 registers joined to the fabric
clock tree and scan chain, and 329 nets rerouted, within every goal set
before the first ECO run. The partition and its views are those of 1.0.
One `make signoff THREADS=8` from a fresh clone of 1fd35fe with an empty
build folder (runs 39 to 41, 2 h 53 min) built and signed off 1.0 again
(SIGNOFF PASS at both levels, 29 and 30 passed), then made the ECO and ran
its checks: `lpm_top-eco1` gave SIGNOFF PASS with 31 checks passed, and
all 17 own checks passed. Its ECO database is byte-identical to that of run
38 in the working build, where `signoff run --release` on `lpm_top-eco1`,
which compares the lock too, gave SIGNOFF PASS with 32 checks passed. `make handoff RUN=41 RELEASE=1.1` built the hand-off views. The
earlier clean-checkout runs 32 to 37 in the record were made with a first
plan, which copied the multiplexer and missed the nets goal.

Release 1.0 is commit b9c13fc, signed off in runs 25 and 26
(`runs/release.rst`) and built again unchanged by every `make signoff`
since. Its errata are listed below. Power and IR drop rest on the SRAMs'
estimated power, and paths through the SRAMs on their typical-only timing
view, so those figures are estimates. The partition outline is frozen at
126.576 x 82.080 um and the die at 323.244 x 171.450 um, both goals of the
locked limits.

Open or estimated at release 1.1: hold at FF is thin (+3.1 ps in the
partition, +4.3 ps at the top); one ECO mutant survives (29 of 30, bar 26);
power, IR drop and paths through the SRAMs are estimates; gate-level
simulation with delays was not run.

![Routed top of release 1.1: four partitions around the spine](runs/pictures/lpm_top_eco1_routed.png)

![Cells that the release 1.1 ECO added (red) and removed (blue)](runs/pictures/lpm_top_eco1_changes.png)

## Targets and results

Each figure names the run and the commit that gave it; flow runs are
recorded in `runs/`. The release 1.0 figures below are those of runs 25
and 26, from a clean clone of b9c13fc, whose setup, hold and power runs 32, 33,
35, 36, 39 and 40 gave again; the release 1.1 rows are those of the ECO. Bench figures come from the `signoff run` of each level.
Figures that rest on the SRAMs' typical-only view are estimates.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Core clock, SS 0.63 V 100 C | 1.0 GHz, setup WNS >= 0 | partition +23.5 ps, top +65.2 ps (partition by its views), flat +23.5 ps | runs 25, 26 | b9c13fc |
| Hold at FF | >= 0 | partition +3.1 ps, top +4.2 ps, flat +3.5 ps | runs 25, 26 | b9c13fc |
| Sustained egress per port | >= 126 Gb/s | 127.89 Gb/s | bench, test=workload, runs 25, 26 | b9c13fc |
| Wake: TLP to exit request | <= 6 cycles | 2 | bench, test=power, runs 25, 26 | b9c13fc |
| Port exit to upstream exit request | <= 5 cycles | 3 | bench, test=power, runs 25, 26 | b9c13fc |
| Partition outline | <= 10,390 um2 | 10,389 um2 (126.576 x 82.080 um) | run 25 | b9c13fc |
| Top outline | <= 55,421 um2 | 55,420 um2 (323.244 x 171.450 um) | run 26 | b9c13fc |
| Partition utilization | 56% | 56.22% after global placement, 63.15% routed | run 25 | b9c13fc |
| Plain channels | <= 10 um | 5.016 um pair, 5.040 and 5.028 um port-buffer | run 26 | b9c13fc |
| SLVT share | <= 32% of cells | 13.25% partition, 9.79% top, 12.86% assembled (routed) | runs 25, 26 | b9c13fc |
| Partition cells at ORDER_ENTRIES = 32 | about 22,000 | 22,019 without buffers and ties; 30,914 routed | run 25 | b9c13fc |
| Clock tap spread, SS and FF | <= 20 ps | 2.3 ps SS, 1.4 ps FF | run 26 | b9c13fc |
| Clock insertion | <= 595 ps | 460.9 ps SS, 269.3 ps FF | run 26 | b9c13fc |
| Skew across the hierarchy | <= 100 ps | 61.6 ps SS, 35.5 ps FF | run 26 | b9c13fc |
| Hold buffers | < 10% of cell area | top 6.4%, partition 4.9% | runs 25, 26 | b9c13fc |
| Static IR drop | <= 3% per rail (0.5% + 2.5%) | partition 0.451% VSS, 0.366% VDD; top 1.951% VSS, 1.648% VDD (estimates) | runs 25, 26 | b9c13fc |
| Power, TT, workload | estimate | 117.6 mW top, 26.98 mW a partition (estimates) | runs 25, 26 | b9c13fc |
| Slew at SS | <= 320 ps | partition 298.9 ps worst, top 285.3 ps worst | runs 25, 26 | b9c13fc |
| Mutants | sign-off bars: 85% all, 70% control | partition 30 of 30, 20 of 20; top 27 of 30, 20 of 20 | runs 25, 26 | b9c13fc |
| Mutants, new bench | same bars | top 30 of 30, 20 of 20; ECO 29 of 30, 20 of 20 (again in run 38) | runs 36, 37, 38, 41 | bb8a0ad, 1fd35fe |
| Release 1.1 ECO: setup SS, hold FF | >= 0 | top +35.8 ps, +4.3 ps; flat func +23.5 ps SS, +3.5 ps FF | runs 38, 41 | 1fd35fe |
| Release 1.1 ECO: cells and nets | goals 360 added, 280 removed, 0 moved, 700 nets | 190 added, 32 removed, 0 moved, 329 nets (first plan, runs 34 and 37: 336, 243, 0, 881, missed) | runs 38, 41 | 1fd35fe |
| Release 1.1 ECO: clock figures | as above | spread 2.3 / 1.4 ps, insertion 460.9 / 269.3 ps, skew 61.6 / 35.5 ps (SS / FF), hold buffers 6.3% top | runs 38, 41 | 1fd35fe |
| Release 1.1 power, TT, workload | estimate | 117.65 mW top (estimate) | runs 38, 41 | 1fd35fe |
| Coverage | sign-off bar: 90% lines and branches | partition 100%, 100%; top 100%, 99.71% | runs 25, 26 | b9c13fc |

## Errata of release 1.0

Release 1.0 has two errata, which release 1.1 fixes by a functional ECO.
The Monocacy-LPM integration notes give both in section 9 (Errata of
release 1.0).

| Erratum | Case in release 1.0 | What an integrator of 1.0 must do |
| --- | --- | --- |
| F1 | The configuration sender always takes the lowest-numbered waiting word, so a control register written on every `fabric_clk` cycle holds back every higher-numbered one until those writes stop | Software must not keep writing one control register while it waits for another to take effect. Every written value is in the core within 2 us once the writes stop. |
| F2 | `sw<n>_tlp_ready` has a synchronous reset, so when `core_rst_n` falls just before a `core_clk` edge the switch core can hand over a beat at that edge, which the port discards | The switch core must take that beat as lost with the TLPs that the reset discards. The credit reload covers its credits. |

## Use

The test command, as continuous integration runs it:

    make test

Continuous integration runs the bench, mutants and coverage through
`signoff`, the bench and mutants of the release 1.1 ECO on its patched
sources, the four-state reset check, both levels through placement (the
top on the placed partition's abstract), `signoff --early` on both placed
levels and the floorplan and scan check.

| Target | What it builds or runs |
|---|---|
| `make port-place`, `make top-place` | each level through placement |
| `make port-gds port-views` | the routed partition (with a reroute stage in rounds for nets left in router violations, a threshold-voltage ECO and a slew-buffer ECO with its own reroute), its GDS, LEF and a Liberty model per corner |
| `make eco-gds` | release 1.1: the patched sources (`eco/*.patch` on a copy in `build/eco1/src`), their synthesis, the cone plan against the release 1.0 top netlist, the ECO on the release 1.0 top database, fill, extraction, GDS and pin order |
| `make eco-picture` | a picture of the cells that the ECO added and removed (`build/eco1/eco_changes.png`) |
| `make handoff RUN=N [RELEASE=1.1]` | the chip hand-off views, standalone constraints (checked port by port against the project's), pin orders and flat timing from the final databases, with a manifest; release 1.1 takes the ECO's top |
| `make top-gds` | the top on the routed partition, with the H-tree, to GDS, netlist and SPEF |
| `make signoff` | every level from the sources to GDS and both pin orders, release 1.0 and then the 1.1 ECO, then `signoff` on both levels of 1.0 and on the ECO (`signoff/lpm_top-eco1.toml`), and the project's own checks on each (scan shift, flat timing with its worst-path excerpt, SLVT share, floorplan, clock figures, four-state reset) |
| `make model` | the Murphi models of the release order and their broken variants |

The build folder is `build/`. Stages are redone when their inputs' content
changes. `THREADS` (default 8) sets the tools' thread count, and the routed
runs in `runs/` were made at 8. A change of `THREADS` redoes every stage
from synthesis, since placement and routing differ with the thread count.
Continuous integration places at four.

## Tools

The project needs the tools below, all installed on the build machine:
Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`), ImageMagick's `convert` (for `make
eco-picture`), and the sign-off command `signoff`, whose
verdict is the project's sign-off. The ASAP7 kit is taken from the
OpenROAD-flow-scripts platform folder (`$FLOW_HOME/platforms/asap7`).

## Layout

| Folder | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| sim/ | simulation models of the SRAM macros |
| tb/ | testbench and reference model |
| model/ | Murphi models of the release ordering |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and build helpers |
| signoff/ | sign-off configuration, locked limits and open items |
| eco/ | the release 1.1 patches of the RTL and bench, the patched design file and the ECO's make rules |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
