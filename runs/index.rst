.. ===========================================================================
.. index.rst
.. Table of flow runs
.. ===========================================================================

==========
Flow runs
==========

Each run that decided something has a record beside this table. Times are
at the SS corner unless stated. WNS and TNS after placement use ideal clocks
and placement parasitics; hold is at FF. DRC is the router's count. Area is
the standard-cell area of the level, with no macros.

=== ==================== ========== ======== ========== ========= =========== ======= ======== =======================
No. Level and netlist    Stage      WNS (ps) TNS (ps)   Hold (ps) GR overflow DRC     Area um2 Record
=== ==================== ========== ======== ========== ========= =========== ======= ======== =======================
1   lpm_port, 64 entries synthesis                                                    4,816    partition_sizing.rst
2   lpm_port, 32 entries synthesis                                                    3,285    partition_sizing.rst
3   lpm_port, 64 entries placement  -873.6   -1,370,413                                        partition_placement.rst
4   lpm_port, 32 entries placement  +71.7    0                    7                            partition_placement.rst
5   lpm_port, 32 entries placement  +71.7    0                    0                   3,666    partition_placement.rst
6   lpm_top, spine       placement  -741.5   -144,503                                          top_placement.rst
7   lpm_top, spine       placement  +99.0    0                                        1,421    top_placement.rst
8   lpm_port, 32 entries clock tree +41.0    0          +9.7                                   partition_route.rst
9   lpm_port, 32 entries route      -1.8     -3.4       -9.8      0           0                partition_route.rst
10  lpm_port, 32 entries sign-off   -13.6    -32.6      -7.3      0           not run 4,324    partition_route.rst
11  lpm_top, spine       clock tree +35.3    0          +10.0                         2,062    top_clock_route.rst
12  lpm_top, spine       route      +62.3    0          +5.1      0           0                top_clock_route.rst
13  lpm_top, spine       sign-off   +61.7    0          +5.2      0           0       1,935    top_signoff_layout.rst
14  lpm_port, 32 entries route      +1.4     0          +3.1      0           621              partition_closing.rst
15  lpm_top, spine       sign-off   +30.5    0          +5.5      0           0       2,008    top_signoff_layout.rst
16  lpm_port, 32 entries sign-off   -4.6     -4.8       +6.9      0           7       4,436    full_pass.rst
17  lpm_top, spine       sign-off   +28.6    0          +6.9      0           0       2,081    full_pass.rst
18  lpm_port, 32 entries sign-off   +0.4     0          +5.1      0           0       4,387    full_pass.rst
19  lpm_port, 32 entries sign-off   +20.5    0          +5.1      0           0       4,387    full_pass.rst
20  lpm_top, spine       sign-off   +83.5    0          +5.9      0           0       2,083    full_pass.rst
21  lpm_port, link down  route      -98.0    -6,226     -38.7     0           stopped          closure.rst
22  lpm_port, link down  route      -10.5    -75.2      +6.3      0           1       4,381    closure.rst
23  lpm_port, link down  sign-off   +23.5    0          +3.1      0           0       4,405    second_pass.rst
24  lpm_top, link down   sign-off   +65.2    0          +4.2      0           0       2,122    second_pass.rst
25  lpm_port, release    sign-off   +23.5    0          +3.1      0           0       4,405    release.rst
26  lpm_top, release     sign-off   +65.2    0          +4.2      0           0       2,122    release.rst
27  lpm_port, flow join  sign-off   +23.5    0          +3.1      0           0       4,405    release.rst
28  lpm_top, flow join   sign-off   +65.2    0          +4.2      0           0       2,122    release.rst
29  lpm_top, ECO 1.1     ECO route  -13.7    -23.6      +5.1                  0                release_1_1.rst
30  lpm_top, ECO 1.1     sign-off   +35.8    0          +4.2                  0       2,134    release_1_1.rst
31  lpm_top, ECO 1.1     sign-off   +35.3    0          +4.2                  0       2,133    release_1_1.rst
32  lpm_port, release    sign-off   +23.5    0          +3.1      0           0       4,405    release_1_1.rst
33  lpm_top, release     sign-off   +65.2    0          +4.2      0           0       2,122    release_1_1.rst
34  lpm_top, ECO 1.1     sign-off   +35.3    0          +4.2                  0       2,133    release_1_1.rst
35  lpm_port, bench      sign-off   +23.5    0          +3.1      0           0       4,405    release_1_1.rst
36  lpm_top, bench       sign-off   +65.2    0          +4.2      0           0       2,122    release_1_1.rst
37  lpm_top, ECO bench   sign-off   +35.3    0          +4.2                  0       2,133    release_1_1.rst
38  lpm_top, ECO fed     sign-off   +35.8    0          +4.3                  0       2,139    release_1_1.rst
39  lpm_port, release    sign-off   +23.5    0          +3.1      0           0       4,405    release_1_1.rst
40  lpm_top, release     sign-off   +65.2    0          +4.2      0           0       2,122    release_1_1.rst
41  lpm_top, ECO 1.1     sign-off   +35.8    0          +4.3                  0       2,139    release_1_1.rst
42  lpm_port, 1.2 RTL    sign-off   +50.4    0          +0.8      0           0       4,374    release_1_2.rst
43  lpm_top, 1.2 RTL     sign-off   +77.7    0          -2.5      0           0       2,091    release_1_2.rst
44  lpm_top, 1.2 repair  sign-off   +77.7    0          +5.3      0           0       2,091    release_1_2.rst
45  lpm_port, release    sign-off   +50.4    0          +0.8      0           0       4,374    release_1_2.rst
46  lpm_top, release     sign-off   +77.7    0          +5.3      0           0       2,091    release_1_2.rst
47  lpm_top, reset hold  sign-off   +61.5    0          +5.8      0           0       2,090    release_1_2.rst
48  lpm_port, release    sign-off   +50.4    0          +0.8      0           0       4,374    release_1_2.rst
49  lpm_top, release     sign-off   +61.5    0          +5.8      0           0       2,090    release_1_2.rst
50  lpm_port, 1.3 RTL    sign-off   +22.9    0          +4.7      0           0       4,443    release_1_3.rst
51  lpm_top, 1.3 RTL     sign-off   +25.8    0          +4.4      0           0       2,106    release_1_3.rst
52  lpm_port, 1.3 RTL    sign-off   +22.9    0          +4.7      0           0       4,443    bench_mutants.rst
53  lpm_top, 1.3 RTL     sign-off   +25.8    0          +4.4      0           0       2,106    bench_mutants.rst
=== ==================== ========== ======== ========== ========= =========== ======= ======== =======================
