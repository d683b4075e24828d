Wire RC of the estimates against extraction
===========================================

On the routed block of final-01 the long nets read three to four times
their placement estimate, so ``repair_design`` left them just under the
320 ps slew limit and 2,868 pins missed it at sign-off (the net into
``output1499/A``, driven by an INVx1, read 289 ps on the estimate and
1,235 ps extracted). This run (parasitics-01) compared the placement
estimates, the global-route estimates and the extraction of final-01 on
every routed net, to find out whether the wire RC of the estimates is wrong
or the wires are longer than the estimate assumes.

How it was measured
-------------------

``scripts/compare_parasitics.tcl`` opens the global-route database of
final-01, which holds the same cells, placement and netlist as the routed
one, and reads the routed database into a second database for its wire
shapes. It estimates every net with the flow's wire RC as final-01 was
built (commit 555d20f, the platform's ``setRC.tcl`` for signals and
``set_wire_rc -clock -layer M5`` from the tree stage), then from the global
routes, and reads ``final_SS.spef`` last. The Steiner length of a net is its
estimated wire capacitance divided by the figure per um. The run took 4 min
22 s on 2 threads::

    GROUTE_DB=build/global_route.odb ROUTE_DB=build/route.odb \
      SPEF=build/final_SS.spef OUT=/var/cache/komarom/parasitics/parasitics-01 \
      openroad -exit -no_init -threads 2 scripts/compare_parasitics.tcl

with ``THREADS``, ``ASAP7_USE_VT``, ``ADDITIONAL_LIBS``, ``DONT_USE`` and
``CORNERS=SS`` set as for the flow. The placement estimates are made on the
placement of the routed block and not on ``place.odb``, because the tree
stage added and moved cells after that database, so only the wire model
differs between the columns below.

Where the wires run
-------------------

The routed length per layer, from the ``dbWire`` shapes of all 79,498
routed nets, with the platform's figures that the estimates use per layer::

    layer   signal um  share    tree um  share    leaf um  share  R kohm/um  C fF/um
    M2         171953  10.1%         61   0.6%       6474  36.3%     0.0462   0.1845
    M3         324080  19.1%        263   2.6%       8460  47.5%     0.0363   0.1540
    M4         319667  18.8%       3592  35.9%       2541  14.3%     0.0203   0.1894
    M5         327452  19.3%       5227  52.3%        197   1.1%     0.0193   0.1716
    M6         409656  24.1%        735   7.3%         86   0.5%     0.0119   0.1761
    M7         143633   8.5%        125   1.2%         61   0.3%     0.0125   0.1470

Signal wire spreads over all six layers, so no single layer fits it. The
clock splits in two. The 241 nets between tree buffers run 88% on M4 and
M5, while the 1,045 leaf nets, which load register clock pins, run 84% on
M2 and M3, below the clock layers M4 to M7 of ``flow/settings.tcl``.

Cause
-----

The wire per um is close to what the flow assumes, and the extra is
length. On the 7,982 signal nets of 50 um Steiner length or more, the
platform's layer figures give 0.0202 kohm/um and 0.171 fF/um over the
layers they use. Extraction reads 15% more resistance, which includes the
vias, and 20% more capacitance per routed um than that. But these nets
route 1.46 times their Steiner length, and the twenty nets checked below
2.1 to 3.6 times.
The net into ``output1499/A`` has 99.9 um of Steiner length and 357.1 um of
wire, most of it on M5::

    port       net1499                              99.9    357.1     7.5    27.9    55.7   152.1    42.5    71.5

The detour is already in the global routes. Their estimates put 19 of the
twenty nets within 20% of the extracted capacitance, and their slews are
76% to 106% of the extracted ones (1,202 ps against 1,235 ps on
``output1499/A``). So the routes are set by global routing in the congested
block and not by detailed routing, and only part of the gap can be closed
by the wire RC.

Derived wire RC
---------------

Each figure below is the extracted resistance or capacitance of a group of
nets divided by its Steiner length, which is the product of the three
ratios in the table. Signal nets count from 50 um of Steiner length, and
the clock figure takes all clock nets::

                                             signal      clock clock tree
    nets                                       7982       1286        241
    routed / Steiner length                   1.459      1.061      1.081
    platform R kohm/um on routed layers      0.0202     0.0309     0.0196
    extracted / platform R                    1.145      1.715      1.554
    platform C fF/um on routed layers        0.1708     0.1730     0.1776
    extracted / platform C                    1.199      1.141      1.176
    R kohm/um of Steiner length              0.0337     0.0563      0.033
    C fF/um of Steiner length                 0.299      0.209      0.226

The recommended lines, in place of the signal line of ``setRC.tcl`` and of
``-layer M5`` in the tree stage, are::

    set_wire_rc -signal -resistance 0.0337 -capacitance 0.299
    set_wire_rc -clock -resistance 0.0563 -capacitance 0.209

The signal capacitance rises from 0.173 to 0.299 fF/um. The signal
resistance hardly moves (from 0.0323), because the long nets run on the
upper layers, whose lower resistance offsets the detour. The clock figures
are mostly set by the leaf nets on M2 and M3 with their many vias. The tree
nets alone would give 0.033 kohm/um and 0.226 fF/um.

Note that ``estimate_parasitics`` uses the ``-clock`` figures only for the
nets between tree buffers. A clock net that loads a register clock pin is
estimated with the ``-signal`` figures. We found this by setting
``-signal`` to 1 fF/um and ``-clock`` to 2 fF/um on the same database:
``report_net`` then gave 12.571 fF of wire on
``clknet_leaf_396_core_clk_regs`` and 137.492 fF on
``clknet_6_43_0_core_clk_regs``, and only the first followed a later change
of ``-signal``.

Check on the twenty nets
------------------------

The twenty signal nets are the four longest routed of each kind: port nets
(touching a block port or its buffer), way read data, and nets whose paths
start mostly in ``u_bist`` (BIST), ``u_link`` (link) or elsewhere
(control). The four longest clock nets are added. Lengths in um:

=========  ===============================  =======  ======  =====  =====  =====  =====  =====  =====
kind       net                              Steiner  routed  M2     M3     M4     M5     M6     M7
=========  ===============================  =======  ======  =====  =====  =====  =====  =====  =====
BIST       ``_44401_``                      246.7    581.4   12.5   90.4   36.9   211.9  229.2  0.4
BIST       ``_44363_``                      205.6    542.0   18.0   68.2   72.9   186.5  177.5  18.9
BIST       ``_44357_``                      224.5    490.0   4.4    45.6   30.3   197.0  212.6  0.0
BIST       ``_44991_``                      150.4    398.6   1.1    12.1   60.6   211.1  80.2   33.5
read data  ``u_way5.rdata[114]``            145.8    461.7   172.2  230.7  31.3   14.0   0.4    13.2
read data  ``u_way5.rdata[112]``            144.6    432.4   67.1   20.7   22.4   200.4  93.5   28.4
read data  ``u_way5.rdata[115]``            146.4    428.0   0.2    0.8    21.8   134.9  197.0  73.4
read data  ``u_way0.rdata[160]``            198.1    411.5   105.9  135.4  23.3   50.4   8.2    88.3
port       ``net1499``                      99.9     357.1   7.5    27.9   55.7   152.1  42.5   71.5
port       ``link_east_out_flit[149]``      107.3    330.5   17.4   54.2   0.0    60.1   89.8   109.0
port       ``link_west_in_flit[41]``        141.0    319.7   11.7   17.9   62.8   74.2   50.1   103.0
port       ``net1496``                      102.3    315.0   36.8   73.9   8.5    129.5  63.2   3.1
control    ``net4907``                      94.8     337.3   8.0    0.7    11.2   210.3  55.5   51.6
control    ``_16448_``                      103.2    319.0   14.8   34.5   31.6   86.7   56.7   94.8
control    ``_16275_``                      113.6    318.1   31.1   34.1   29.9   75.9   44.2   102.8
control    ``_16430_``                      107.3    313.0   6.1    49.6   77.5   96.2   44.7   38.9
link       ``net8490``                      102.1    228.1   12.5   2.1    13.5   84.2   75.9   39.9
link       ``net1691``                      103.8    218.6   0.2    4.0    11.7   20.1   96.4   86.1
link       ``net1709``                      104.7    217.4   9.7    58.8   45.1   44.7   55.4   3.7
link       ``net8675``                      102.1    211.9   0.2    0.0    8.7    100.2  102.7  0.0
clock      ``clknet_6_42_0_core_clk_regs``  151.5    283.1   8.3    29.4   4.1    109.3  72.4   59.6
clock      ``clknet_6_34_0_core_clk_regs``  91.0     201.8   0.0    0.6    19.6   99.2   82.3   0.0
clock      ``clknet_6_35_0_core_clk_regs``  97.7     186.5   0.4    1.3    41.9   101.8  41.2   0.0
clock      ``clknet_leaf_2_core_clk``       112.2    161.1   0.0    1.1    51.2   80.6   25.7   2.6
=========  ===============================  =======  ======  =====  =====  =====  =====  =====  =====

The read data nets are ``u_datapath.u_wayN.rdata``. The link nets all lie
on paths from a ``u_link`` register to a link output port.
``clknet_6_42_0_core_clk_regs`` loads a register directly, so it is a leaf
net, and the other three are tree nets.

Net capacitance (fF, without pin capacitance), total resistance (kohm) and
the slew at the worst sink (ps), each as flow estimate / global-route
estimate / extracted / estimate with the new figures:

===============================  ===========================  ===========================  =====================
net                              C                            R                            slew
===============================  ===========================  ===========================  =====================
``_44401_``                      42.8 / 99.9 / 98.6 / 73.8    8.12 / 12.45 / 12.21 / 8.46  307 / 1103 / 1104 / 514
``_44363_``                      35.6 / 94.2 / 102.7 / 61.5   6.79 / 11.95 / 11.02 / 7.08  287 / 834 / 916 / 471
``_44357_``                      38.9 / 84.9 / 86.0 / 67.1    7.40 / 9.86 / 9.74 / 7.71    307 / 782 / 838 / 508
``_44991_``                      26.1 / 69.1 / 83.2 / 45.0    4.97 / 7.90 / 7.89 / 5.17    193 / 589 / 711 / 301
``u_way5.rdata[114]``            25.3 / 77.9 / 72.8 / 43.6    4.78 / 18.20 / 14.77 / 4.98  25 / 56 / 53 / 36
``u_way5.rdata[112]``            25.1 / 75.2 / 92.0 / 43.2    4.74 / 10.32 / 9.22 / 4.94   25 / 54 / 64 / 35
``u_way5.rdata[115]``            25.4 / 73.1 / 85.3 / 43.8    4.80 / 6.82 / 6.84 / 5.00    25 / 53 / 60 / 36
``u_way0.rdata[160]``            34.3 / 67.7 / 77.4 / 59.2    6.47 / 13.24 / 11.12 / 6.74  30 / 50 / 56 / 45
``net1499``                      17.3 / 60.6 / 62.8 / 29.9    3.25 / 7.71 / 7.39 / 3.39    289 / 1202 / 1235 / 492
``link_east_out_flit[149]``      18.6 / 53.9 / 52.3 / 32.1    3.50 / 6.76 / 6.13 / 3.64    202 / 754 / 712 / 311
``link_west_in_flit[41]``        24.4 / 53.7 / 54.3 / 42.2    4.58 / 6.35 / 6.44 / 4.78    180 / 506 / 586 / 311
``net1496``                      17.7 / 53.8 / 57.3 / 30.6    3.33 / 8.34 / 7.47 / 3.47    296 / 989 / 1036 / 505
``net4907``                      16.4 / 57.6 / 69.2 / 28.3    3.10 / 6.60 / 6.51 / 3.23    81 / 457 / 599 / 133
``_16448_``                      17.9 / 52.2 / 62.2 / 30.8    3.39 / 7.05 / 7.53 / 3.53    196 / 527 / 646 / 309
``_16275_``                      19.7 / 52.8 / 58.2 / 34.0    3.72 / 7.75 / 7.27 / 3.88    216 / 583 / 636 / 344
``_16430_``                      18.6 / 53.2 / 66.5 / 32.1    3.52 / 8.01 / 8.73 / 3.67    204 / 776 / 1011 / 323
``net8490``                      17.7 / 39.0 / 49.4 / 30.5    3.33 / 4.49 / 4.43 / 3.47    94 / 228 / 291 / 153
``net1691``                      18.0 / 36.2 / 44.5 / 31.0    3.38 / 3.47 / 3.52 / 3.52    193 / 361 / 445 / 313
``net1709``                      18.1 / 37.4 / 45.0 / 31.3    3.41 / 5.79 / 5.82 / 3.55    194 / 427 / 527 / 316
``net8675``                      17.7 / 36.9 / 44.1 / 30.5    3.33 / 3.69 / 3.66 / 3.47    94 / 186 / 224 / 153
``clknet_6_42_0_core_clk_regs``  26.3 / 47.7 / 54.8 / 45.3    4.96 / 6.11 / 5.69 / 5.17    109 / 330 / 367 / 176
``clknet_6_34_0_core_clk_regs``  15.6 / 36.2 / 41.5 / 19.0    2.33 / 4.27 / 3.95 / 5.69    54 / 152 / 186 / 125
``clknet_6_35_0_core_clk_regs``  16.8 / 33.5 / 36.6 / 20.4    2.39 / 4.25 / 3.99 / 6.01    57 / 162 / 184 / 135
``clknet_leaf_2_core_clk``       19.2 / 29.5 / 34.6 / 23.4    2.48 / 3.78 / 3.43 / 6.63    58 / 129 / 144 / 134
===============================  ===========================  ===========================  =====================

The check fails. With the new figures none of the twenty signal nets comes
within 20% of its extracted capacitance, and their median ratio rises only
from 0.35 to 0.60. These nets were picked by routed length, which picks the
most detoured ones, and at 2.1 to 3.6 times their Steiner length no
figure per um that suits the other long nets can reach them. Over the
groups, the count within 20% of extraction and the median ratio of the
estimated to the extracted capacitance:

====================  ================  ================  ================  ================
nets                  flow estimate     global route      new figures       count
====================  ================  ================  ================  ================
twenty chosen         0, 0.35           19, 0.87          0, 0.60           20
signal from 50 um     1,383, 0.66       4,864, 0.83       3,158, 1.14       7,982
shorter signal        36,459, 0.86      30,035, 1.16      8,963, 1.49       70,230
clock tree            91, 0.78          200, 0.91         208, 0.94         241
clock leaf            876, 0.89         669, 1.13         11, 1.54          1,045
====================  ================  ================  ================  ================

The new figures fit the long nets as a whole and the clock tree nets. The
price is the short nets and the clock leaf nets, which barely detour and
are now read about 1.5 times their extracted capacitance, the leaf nets
because they take the signal figures. For slew, 14 of the twenty nets are
over 320 ps extracted. The flow's estimate put none of them over 320 ps,
and the new figures put 7 over 320 ps and 13 over 256 ps, which is the
limit less the 20% slew margin that global placement now repairs with.
Only ``net4907`` (133 ps on the new figures, 599 ps extracted) would still
be missed.

What was left to decide
-----------------------

A single ``-signal`` figure cannot serve both the long nets, which detour,
and the short ones, which do not. The choice is between the lines above,
which are pessimistic for short nets and clock leaves, and the extracted
figures per routed um (about 0.023 kohm/um and 0.205 fF/um from the table)
with the detour left to the repair margins. The most detoured nets will
only be seen on global-route parasitics, which match extraction here, or
once the congestion that makes the detours is relieved.

What was not checked
--------------------

- ``repair_design`` and the tree were not run with the new figures, so
  their effect on the 2,868 slew misses is not measured.
- Elmore delay to the far sink was not computed. The total resistance and
  the worst sink slew stand in for it.
- Only the SS corner and the one extraction of final-01 were used. The
  detour depends on this block's congestion, so the figures must be
  measured again after the centre column is changed.
- Whether ``clock_tree_synthesis`` builds its own wire model from the
  ``-clock`` figures was not checked.
- The kinds of the signal nets are a rule of thumb on port names and
  fan-in hierarchy, not a reading of the RTL.
- The script prints a comparison and gives no pass or fail, so it has no
  failing case under ``tests/cases/``. It stops on a missing input file, a
  net missing from a SPEF or an unparsed resistor line.
