Runs
====

Figures are at the slow corner (1.08 V, 125 C) in the func mode, with
placement parasitics and ideal clocks until a clock tree exists. Area is
standard-cell area over the core plus the SRAMs, as utilization.

========  ==========================  =========  ========  =========  ========  ========  =====  ==============
run       RTL and flow                stage      WNS (ns)  TNS (ns)   hold      overflow  DRC    utilization
========  ==========================  =========  ========  =========  ========  ========  =====  ==============
place1    5b17b6b RTL, eea1971 flow   placement  -3.02     -243.6     -0.63     n/a       n/a    55.8%
place2    5612350 RTL, delay mapping  placement  -2.49     -213.9     n/a       n/a       n/a    57%
place2    same, clock tree            cts        -2.18     -258.2     0.00      n/a       n/a    59%
place2    same, global route          grt        -3.11     n/a        n/a       GRT-0116  n/a    59%
place3    3efbe05                     placement  -1.93     -58.9      n/a       n/a       n/a    52%
place4    20014de                     placement  -1.63     -43.8      n/a       n/a       n/a    52%
place5    8955090 less wrap flags     placement  -0.91     -19.5      n/a       n/a       n/a    50%
place6    8955090                     placement  -0.83     -44.5      n/a       n/a       n/a    50%
full1     8955090, 0351b4f repair     placement  -0.41     -2.0       n/a       n/a       n/a    50%
full1     same                        cts        -0.18     -0.7       0.00      n/a       n/a    n/a
full1     same                        grt        n/a       n/a        n/a       0         n/a    n/a
full1     same, routed, extracted     route      -0.36     -2.3       -0.35     0         0      54%
full1     same, after ECO, flow's     final      -0.06     n/a        -0.03     0         0      54%
full1     same, sign-off              final      -0.36     -5.5       -0.05     0         0      54%
full1b    sign-off, 3b33390 SDC       final      -0.36     -5.5       -0.05     0         0      54%
full2     3b33390 ECO trial           eco        -1.80     n/a        0.03      0         0      n/a
exp_eco   097a678 ECO on full1        eco        -0.32     n/a        0.02      0         0      n/a
clean1    09b10e6, stopped            cts        -1.12     n/a        0.05      n/a       n/a    n/a
exp_c2    58589d0, margin 0.1 ns      cts        -0.39     n/a        0.05      n/a       n/a    n/a
exp_c3    58589d0                     cts        -0.33     n/a        0.05      n/a       n/a    n/a
clean2    8955090, 58589d0            placement  -0.30     -1.3       n/a       n/a       n/a    n/a
clean2    same                        cts        -0.33     n/a        0.05      n/a       n/a    n/a
clean2    same                        grt        n/a       n/a        n/a       0         n/a    n/a
clean2    same, routed, extracted     route      -0.42     n/a        -0.04     0         0      n/a
clean2    same, after ECO, flow's     final      -0.20     n/a        0.04      0         0      n/a
clean2    same, sign-off              final      -0.20     -0.72      0.04      0         0      54.7%
place7    867a4a7 rotation only       placement  -1.82     -132       n/a       n/a       n/a    n/a
place8    ea32209, d9327fa flow       placement  -0.002    -0.03      n/a       n/a       n/a    52.7%
final1    same, 348668f               cts        -0.046    n/a        0.047     n/a       n/a    n/a
final1    same                        grt        n/a       n/a        n/a       0         n/a    n/a
final1    same, routed, extracted     route      -2.40     n/a        -0.05     0         0      n/a
final2    same, 53d2883 grt repair    grt        -0.67     n/a        -0.004    0         n/a    n/a
final2    same, routed, extracted     route      0.041     n/a        0.002     0         0      n/a
final2    same, after ECO, flow's     final      0.043     n/a        0.054     0         0      n/a
final2    same, sign-off              final      0.043     0.0        0.054     0         0      55.85%
final3    3bd7610 limits rounds       final      0.037     n/a        0.052     0         0      n/a
final3    same, sign-off, stopped     final      pass      n/a        pass      0         n/a    n/a
final4    938b427 SRAM loads          final      0.091     n/a        0.053     0         0      n/a
final4    same, sign-off              final      0.091     0.0        0.053     0         0      55.84%
final5    9dd73be clean clone         final      0.091     n/a        0.053     0         0      n/a
final5    same, sign-off              final      0.091     0.0        0.053     0         0      55.84%
w1        1.1 ECO, development        eco        0.091     n/a        0.053     0         0      n/a
final6    1.1 ECO, 8c138e8 clean      eco        0.090     n/a        0.053     0         0      n/a
final6    same, sign-off fe7d20e      final      0.090     0.0        0.053     0         n/a    n/a
bench6b   final6's netlist, cac0ebd   bench      n/a       n/a        n/a       n/a       n/a    n/a
final7    1.1 ECO, bd8d355 clean      eco        0.091     n/a        0.054     0         0      n/a
final7    same, sign-off cac0ebd      final      0.091     0.0        0.054     0         0      55.96%
cts1      1.0 placement, tree trials  cts        n/a       n/a        n/a       n/a       n/a    n/a
lp2       1.2, cb6e08f                placement  -0.831    -73.7      n/a       n/a       n/a    n/a
lp2       same, tree, stopped in grt  cts        -1.557    n/a        n/a       n/a       n/a    n/a
cts2      lp2's placement, two trees  cts        -1.170    -68.1      n/a       n/a       n/a    n/a
lp4       lp2's placement, e1c73fe    cts        -1.305    n/a        0.046     n/a       n/a    n/a
lp4       same                        grt        -2.135    -496.6     -0.064    0         n/a    n/a
lp4       same                        route      -1.239    n/a        -0.069    n/a       n/a    n/a
lp4       same                        eco        -1.258    n/a        0.033     0         0      n/a
lp4       same, sign-off 82b852c      final      -1.258    -18.2      0.033     0         0      54.67%
lp5       72b036b, area mapping       placement  +0.002    n/a        n/a       n/a       n/a    n/a
lp5       same, SRAM clock schedule   cts        -0.025    n/a        0.048     n/a       n/a    n/a
lp5       same                        grt        -0.550    -36.9      -0.248    0         n/a    n/a
lp5       same, routed, extracted     route      +0.238    n/a        -0.356    0         0      n/a
lp5       same                        eco        +0.225    n/a        0.040     0         0      50.2%
lp5       same, sign-off 5cb2e00      final      +0.225    0.0        0.040     0         0      50.2%
three1    1.0, sign-off 1a595aa       final      0.091     0.0        0.053     0         0      55.84%
three1    1.1 ECO, sign-off 1a595aa   final      0.091     0.0        0.054     0         0      55.96%
cp1       1.3, f5b7f51                placement  -0.09     n/a        n/a       n/a       n/a    53.2%
cp1       same, tree, scan off        cts        -0.18     n/a        n/a       n/a       n/a    n/a
cp1       same, stopped               grt        -0.757    n/a        n/a       GRT-0116  n/a    n/a
cp2       1.3, a8e7c75 clean clone    placement  +0.006    n/a        n/a       n/a       n/a    53.1%
cp2       same, SRAM clock schedule   cts        -0.080    n/a        0.050     n/a       n/a    n/a
cp2       same                        grt        -0.814    n/a        -0.071    0         n/a    n/a
cp2       same, routed, extracted     route      -0.007    n/a        -0.042    0         0      n/a
cp2       same                        eco        +0.258    n/a        0.051     0         0      n/a
cp2       same, sign-off a8e7c75      final      +0.258    0.0        0.038     0         0      55.51%
cp2       release run a043566         final      +0.258    0.0        0.038     0         0      55.51%
fix1      1.4, 41a8d5f                placement  +0.003    n/a        n/a       n/a       n/a    n/a
fix1      same, stopped, 53 planned   cts        n/a       n/a        n/a       n/a       n/a    n/a
fix1      same, 69 gates planned      cts        -0.277    n/a        0.049     n/a       n/a    n/a
fix1      same                        grt        -0.669    -107.7     0.050     0         n/a    n/a
fix1      same, routed, extracted     route      -0.016    n/a        -0.027    0         0      n/a
fix1      same                        eco        -0.020    -0.020     -0.002    0         0      n/a
fix1      same, sign-off d75f203      final      -0.020    -0.020     -0.002    0         n/a    n/a
fix2      ECO on fix1, c8103b1        eco        +0.198    n/a        0.045     0         0      n/a
fix2      same, sign-off c8103b1      final      +0.198    0.0        0.045     0         0      58.4%
fix2      release run d73f85e         final      +0.198    0.0        0.045     0         0      58.4%
========  ==========================  =========  ========  =========  ========  ========  =====  ==============

Records: ``synth1.rst`` (cells by unit), ``place1.rst``, ``place2.rst`` (synthesis mapping, clock tree and global route), ``place3.rst`` (with place4 and the calibration split that was tried), ``place5.rst`` (place5 and place6, and setup repair at placement), ``full1.rst`` (the first pass to GDS and its sign-off), ``full2.rst`` (the extended ECO stage, which failed), ``closure2.rst`` (exp_cts, the ECO parasitics trials, exp_eco, clean1, exp_c2 and exp_c3), ``clean2.rst`` (make signoff from a clean clone), ``place7.rst`` (place7 and place8, the rotation unit in eight stages), ``final.rst`` (final1, stopped after routing, final2, final3, whose sign-off failed one SRAM load, final4, and final5, the release run from a clean clone), ``eco.rst`` (final6, release 1.1 as an ECO on release 1.0, whose sign-off failed one electrical item; bench6b, the routed netlist's bench of final6 with the result outputs sampled later; final7, release 1.1 signed off from a clean clone), ``lowpower.rst`` (release 1.2: release 1.1's power, the tree trials cts1 and cts2, lp2, the first place and route of release 1.2, stopped, lp4, its development run, lp5, the run that signed release 1.2 off, and three1, the three releases signed off from one empty build), ``compact.rst`` (release 1.3: the plan and its review, cp1, the development run to global route, stopped at an overflow, cp2, the run that signed release 1.3 off, its release run, and release 1.2 against release 1.3), ``release14.rst`` (release 1.4: the two faults, their corrections and tests, the recovery count, fix1, its place and route, and fix2, the ECO stage on fix1's routed database and its sign-off).

Sign-off figures are at its slow corner (1.08 V, 125 C, extraction at
1.12 times the nominal capacitance). The flow's own figures use nominal
extraction up to full2; from exp_eco on, the flow's check extracts at
sign-off's corner model, and from clean1 on, placement and the tree use
wire models at that model too.
TNS from sign-off is the sum over the failing endpoints.
