Link port slice hand-off
========================

The slice ``link_slice`` goes to the hub as a hard block, and the hub places
it four times. Its four ``link_port`` partitions stand in a row along the
south edge, which faces the PHY row, and the 16 SRAMs and the host bus logic
fill the strip behind them, with the host bus pins on the north edge. The
partition is handed off as well, with the views that the slice was built
and signed off on. The ports and the host bus protocol are described in the
*Link port slice interface*, and the reasons behind the floorplan and the
clock budgets in the *Link port slice specification*.

Runs behind the figures
-----------------------

Every figure in the tables below names the run that made it. When the
layouts are rebuilt, ``make handoff``, ``make handoff-check`` and
``make handoff-figures`` run again and the figures are replaced run by run.

===  ==========================================================  =====================================
run  what ran                                                    layouts
===  ==========================================================  =====================================
S    ``make signoff`` in a clean checkout at commit 08dd682,     top of commit 08dd682 (variant
     with ``signoff run`` on both levels, ``make clock-budget``  ``fix``), partition of commit d20295e
     (``CHECK_LEVEL=flat``) and ``make ir-report``               (variant ``base``)
H    ``make handoff`` and ``make handoff-figures`` on the        the same, read with the constraints
     layouts of S                                                of commit 08dd682
===  ==========================================================  =====================================

On these layouts the partition is SIGNOFF PASS and the slice SIGNOFF OPEN
(``signoff run`` at commit 3b26e25), with its open items listed at the end.

What is handed off
------------------

``make handoff`` builds build/handoff/link_port and build/handoff/link_slice
from the layouts that the ``[files]`` section of each level's sign-off
configuration names, and writes build/handoff/manifest.tsv. For a build
elsewhere, ``HANDOFF_FROM`` names its build folder and ``HANDOFF_CHECKOUT``
the checkout that made it, whose sign-off configurations and constraints are
then read. Run H used both. Each folder holds these files.

==========================  ==============================================================
file                        content
==========================  ==============================================================
``<level>.gds``             the layout. The slice's holds the partition's layout, and its
                            SRAM cells ``fakeregfile_128x64`` are empty
``<level>.lef``             the abstract (class BLOCK)
``<level>_SS.lib``,         timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
``_TT.lib``, ``_FF.lib``    FF (0.77 V, 0 C)
``<level>.v``               gate-level netlist. The slice's instantiates ``link_port`` and
                            ``fakeregfile_128x64``
``<level>_SS.spef``,        parasitics of each corner
``_TT.spef``, ``_FF.spef``
``constraints/``            the sign-off SDC of each mode (``<level>.func.sdc``,
                            ``<level>.shift.sdc``) and every file that they source
``scan_chains.txt``         every chain cell by cell, as the scan stitching wrote it
``scan_chains.tsv``         every chain as the tester sees it from the level's pins
==========================  ==============================================================

The manifest gives each file's level, kind, size, SHA-256, the commit that
made it, the flow variant of its layout, and how it compares with what the
level's sign-off run read (``same``, ``same arcs`` for a Liberty view that
differs only in library name and order of timing groups, ``differs`` or
``-``). For a file of the flow the commit is that of the ``make signoff``
step that wrote it, and ``unrecorded`` when the file is newer than that
step's record.

The views are written as follows.

* The Liberty models are written one corner a session, since with several
  corners loaded ``write_timing_model`` gives every view the slow corner's
  clock-to-output. Each session reads the extracted parasitics and the views
  SDC of its level, which holds the clocks of both modes with
  ``test_mode`` and ``scan_enable`` free, sets no driving cell and no
  derate, and gives every clock a source latency of 0. The hub adds its own
  drivers, derates and clock latency.
* The slice's model takes each partition from the partition's hand-off
  Liberty of the same corner. The SRAM has a typical view only, so it keeps
  5% of derate beyond the cells' in the slice's models.
* The partition's LEF is the same file as the one the slice was built on,
  and its Liberty views have the same arcs (manifest column ``signoff``,
  run H).
* The slice's abstract obstructs M1 to M7 over the whole outline except
  the four notches (next section).
* ASAP7 has one extraction rule set in the flow, so the three SPEF files of
  a level are the same extraction, copied once for each corner. They are not
  minimum and maximum RC corners.
* The SDCs source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which
  puts an external delay at the register nearest the clock's mean arrival.
  A copy is ``constraints/signoff_sdc.tcl``. It measures the arrival only
  once the parasitics are read and ``::clock_tree_built`` is 1, which is how
  sign-off reads the SDCs. Before that, a budget counts from the clock's
  edge at its pin.

``make handoff-check`` reads every view back. It checks that the manifest
lists each required view of both levels once, with the files it sources,
that each file matches its size and SHA-256 and no file is left out, and
that nothing differs from what sign-off read. It then reads the LEF and the
three Liberty views in OpenROAD (the operating point of each corner, one set
of signal pins in LEF, Liberty and netlist), opens the GDS in KLayout (one
top cell of the level's name, the LEF's extent, and for the slice the
partition's layout inside), and reads the netlist in OpenSTA on the kit's
libraries and the hand-off views, every SPEF (no driven net without
parasitics) and each mode's SDC on them. Any error or warning fails it.
``make handoff-check-bad`` breaks a copy of the hand-off twice, with a
truncated partition LEF whose manifest row is right and with a manifest that
leaves out the slice's FF Liberty, and expects each copy to fail for its own
reason.

Placing the slice
-----------------

Outline and notches
~~~~~~~~~~~~~~~~~~~

The slice is 363.312 x 210.870 um (run H). The south-east quarter of each
partition is a notch that belongs to the PHY's calibration logic. The
slice keeps out of the notches on M1 to M5 and has no cells there, and its
abstract leaves those layers and the implant layers open over them, down to
the south edge. Only the slice's M6 and M7 supply straps cross the notches.
``make handoff`` opens a notch only after finding no cell, wire or pin of
the slice's own in it.

====  ===================  ================  ===
port  x (um)               y (um)            run
====  ===================  ================  ===
0     41.688 to 82.512     0.000 to 80.055   H
1     135.000 to 175.824   0.000 to 80.055   H
2     228.312 to 269.136   0.000 to 80.055   H
3     321.624 to 362.448   0.000 to 80.055   H
====  ===================  ================  ===

The hub must keep its own cells and wires out of the notches, except the
PHY's calibration logic and its connections. Note that the LEF's outline is
a rectangle, so a placer that reads only the outline takes the notches as
covered.

Abutment to the PHY row
~~~~~~~~~~~~~~~~~~~~~~~

The south edge abuts the PHY row. Every PHY pin and each port's ``lclk`` is
on M5 at the south edge (y = 0, 84 nm deep). Each port's PHY pins lie in the
40 um west of its notch, lane 0 at the west end and lane 7 next to the
notch. A lane's 23 pins (receive clock, 10 receive data bits, receive valid,
10 transmit data bits and transmit idle) stand together, though not in bit
order, so the LEF is the reference for each pin. The 704 PHY data, valid
and idle pins and the 32 receive clocks run straight to the partitions'
pins, without a buffer in the slice. Each port's PHY pins repeat those of
port 0 at a pitch of 93.312 um.

====  =======================  ======================  ===
port  PHY pins, x (um)         ``lclk`` pin, x (um)    run
====  =======================  ======================  ===
0     4.524 to 40.620          83.052                  H
1     97.836 to 133.932        176.364                 H
2     191.148 to 227.244       269.676                 H
3     284.460 to 320.556       280.140                 H
====  =======================  ======================  ===

North edge
~~~~~~~~~~

The host bus, ``hclk``, the resets and the test pins are on M5 at the north
edge (y = 210.870). The pin placer interleaved the groups, so a group's
range below overlaps others, and the LEF gives each pin.

===========================  =====  ====================  ===
pin group                     pins  x (um)                run
===========================  =====  ====================  ===
``scan_in``                     12  10.092 to 334.956     H
``scan_out``                    12  11.532 to 353.196     H
``port0_scan_in``               16  35.340 to 49.836      H
``port0_scan_out``              16  36.684 to 49.740      H
``port0_rst_n``                  1  49.068                H
``host_link_up``                 4  57.036 to 305.484     H
``host_down_data``             256  58.476 to 293.292     H
``host_down_count``              2  92.364 to 362.508     H
``host_down_last``               1  97.452                H
``host_port_ready``              4  109.644 to 293.868    H
``host_down_ready``              1  124.524               H
``host_down_port``               2  124.620 to 276.876    H
``host_down_valid``              1  124.716               H
``host_up_data``               256  126.348 to 262.092    H
``port1_rst_n``                  1  127.020               H
``port1_scan_in``               16  128.652 to 143.148    H
``port1_scan_out``              16  129.996 to 143.052    H
``host_up_count``                2  165.612 to 168.876    H
``host_up_port``                 2  169.068 to 169.548    H
``host_up_valid``                1  169.644               H
``host_up_ready``                1  169.740               H
``host_up_error``                1  170.988               H
``host_up_last``                 1  171.372               H
``hclk``                         1  179.724               H
``port2_scan_in``               16  221.964 to 236.460    H
``port2_scan_out``              16  223.308 to 236.364    H
``host_down_credit_port``        2  228.108 to 265.644    H
``port2_rst_n``                  1  235.404               H
``host_down_credit``             1  265.740               H
``host_rst_n``                   1  278.604               H
``port3_rst_n``                  1  313.548               H
``scan_clk``                     1  315.372               H
``port3_scan_in``               16  315.468 to 329.580    H
``port3_scan_out``              16  316.620 to 329.772    H
``test_mode``                    1  317.676               H
``scan_enable``                  1  353.100               H
===========================  =====  ====================  ===

Supply
~~~~~~

The supply pins are the slice's M7 straps, which run north to south over
the whole core. The hub's grid reaches them from M8 straps across the slice
with V7 vias. The slice obstructs M1 to M7, so the hub routes over it on
M8 and M9 only.

====  =====  ======  =========  =========  ==========  ================  ===
net   layer  shapes  width      pitch      first x     y                 run
====  =====  ======  =========  =========  ==========  ================  ===
VDD   M7     34      0.288 um   10.8 um    3.104 um    1.071 to 209.799  H
VSS   M7     34      0.288 um   10.8 um    2.720 um    1.071 to 209.799  H
====  =====  ======  =========  =========  ==========  ================  ===

The partition's own supply pins are M5 straps at a pitch of 5.4 um, which
the slice joins to its M6 and M7 grid.

Clocks
------

Each functional clock enters at its own pin and passes a ``clock_mux``,
which selects ``scan_clk`` when ``test_mode`` is high. Insertion is the late
arrival of the rising edge at SS at each register or SRAM clock pin, counted
from the slice's pin with the SDC's driving cell on it.

==========================  ==========================================  =====  ==============  =====  ==========  ===
clock at the slice pin      root                                        sinks  insertion (ps)  skew   budget      run
                                                                                               (ps)   (ps)
==========================  ==========================================  =====  ==============  =====  ==========  ===
``hclk``                    ``u_hclk_mux/u_mux``                        3,972  290.9 to 341.6  50.6   350, 80     S
``port0_lclk``              ``g_port[0].u_lclk_mux/u_mux`` in the top,  4,092  429.9 to 503.4  73.5   595, 100    S
                            ``u_port0/u_lclk_mux/u_mux``
``port1_lclk``              as port 0                                   4,093  448.5 to 494.1  45.6   595, 100    S
``port2_lclk``              as port 0                                   4,093  445.6 to 493.6  48.0   595, 100    S
``port3_lclk``              as port 0                                   4,093  454.0 to 498.1  44.0   595, 100    S
``port<P>_phy_rx_clk_<L>``  ``u_port<P>/g_lane[<L>].u_rx_mux/u_mux``    313    239.2 to 322.4  30.0   350, 80     S
``scan_clk``                every clock mux                             all    mean 423.1      -      none        H
==========================  ==========================================  =====  ==============  =====  ==========  ===

The budget gives the insertion and then the skew.

Inside each partition ``lclk`` takes 281.6 to 308.9 ps from the cell behind
its pin, against its 330 ps share (run S). The lane clocks are the same in
all four ports, since the slice passes them straight to the partitions. By
lane, at SS (run S):

====  ======  ======  ======  ======  ======  ======  ======  ======
lane  0       1       2       3       4       5       6       7
====  ======  ======  ======  ======  ======  ======  ======  ======
ps    300.3   263.3   305.1   255.1   241.9   239.2   275.7   314.3
      to      to      to      to      to      to      to      to
      312.1   279.2   316.7   269.4   256.2   253.5   305.7   322.4
====  ======  ======  ======  ======  ======  ======  ======  ======

The port budgets below count from each clock's mean arrival at the slice's
registers, which is also where the hub's budget for a host bus or PHY
transmit path starts. In the slice alone:

=====================================  ==============  ==============  ===
clock                                  SS (ps)         FF (ps)         run
=====================================  ==============  ==============  ===
``hclk``                               289.0           172.0           H
``port0_lclk`` to ``port3_lclk``       411.1, 430.4,   256.4, 263.8,   H
                                       429.5, 436.7    264.7, 270.4
``port<P>_phy_rx_clk_<L>`` at the      14.6 to 48.5    6.5 to 20.7     H
partition's clock pin
``scan_clk`` (shift mode)              423.1           263.7           H
=====================================  ==============  ==============  ===

Port budgets
------------

The slice was closed to its functional SDC with these budgets. A maximum
delay is the share of the period outside the slice, and the slice meets the
rest. The worst slack is that of the worst port of the group, setup at SS
and hold at FF, on the slice alone with the partitions' views (run H).
Sign-off of the same layout reads -1.5 ps at ``host_up_ready``.

===============  ==================================  ================  =====  =====  ===================  ==============
interface        ports                               clock             max    min    worst setup, SS      worst hold, FF
                                                                       (ps)   (ps)
===============  ==================================  ================  =====  =====  ===================  ==============
PHY receive      ``port<P>_phy_rx_data_<L>``,        the lane's        450    40     220.8 ps             47.8 ps
                 ``port<P>_phy_rx_valid_<L>`` (352)  receive clock
PHY transmit     ``port<P>_phy_tx_data_<L>``,        ``port<P>_lclk``  350    0      384.2 ps             45.3 ps
                 ``port<P>_phy_tx_idle_<L>`` (352)
host inputs      ``host_up_ready`` and the down      ``hclk``          450    0      **-1.8 ps** at       24.3 ps
                 beat (263)                                                          ``host_up_ready``
host outputs     the up beat, ``host_down_ready``,   ``hclk``          450    0      88.7 ps              45.3 ps
                 credits, ``host_port_ready``,
                 ``host_link_up`` (275)
resets           ``port<P>_rst_n``,                  none              500    none   16.0 ps              not timed
                 ``host_rst_n`` (5)
===============  ==================================  ================  =====  =====  ===================  ==============

The PHY receive ports are source synchronous, timed against the lane's
receive clock where it reaches the partition. A reset's release must reach
every reset synchronizer within 500 ps of its pin, with the clock latency
left out, and has no hold requirement. ``host_down_count[0]`` is not
connected (only bit 1 of the count steers the down split).

Every input, clocks included, is driven by a ``BUFx2_ASAP7_75t_R``, every
output has 3 fF of load and every ``host_*`` output 10 fF. The clock
uncertainty is 30 ps for setup on the link and lane clocks, 27 ps on
``hclk`` and 8 ps for hold. Cells and nets are derated by 5% either way,
and the SRAM by 10%.

In shift mode the tester drives and reads every port on ``scan_clk``
(10 ns) with 4,000 ps on either side, at the mean arrival of ``scan_clk``.
Setup has over 5.3 ns of slack on every group. The tightest hold at FF is
0.8 ps at ``host_down_data[208]``, 3.4 ps at ``scan_in[5]`` and 19.4 ps at
``scan_out[11]`` (run H).

The partition's own budgets, for a hub that times it flat, are in its
functional SDC (toward the top 600 ps outside and 400 ps inside, PHY
transmit 350 ps, PHY receive 40 to 450 ps at the lane clock pin). Its worst
slack is 22.8 ps of setup at ``send_data[54]`` and 15.3 ps of hold at
``recv_freed[2]`` (run H).

Resets
------

Both resets are active low, asserted asynchronously and released through a
``reset_sync`` in each clock domain, two edges of its clock after the
release. ``port<P>_rst_n`` resets port P, that is its partition, both
sides of its two buffers, its up merge, down split, credit count and
arbiter state. ``host_rst_n`` resets the ``hclk`` domain and, through the
slice, every partition and every buffer's link side, so every link trains
again. Each reset must be held low for at least
20 ns, and the link is then up within the bound given in the
specification, Resets. With ``test_mode`` high every reset synchronizer is held
released.

``host_port_ready[P]`` falls no later than the third ``hclk`` edge after
either reset asserts, and rises once both sides of port P's buffers are out
of reset. While ``host_rst_n`` is low the hub takes no up beat and sends no
down beat.

Scan
----

Shift mode has ``test_mode`` and ``scan_enable`` high, the functional
clocks and the PHY receive pins held low, and ``scan_clk`` at 100 MHz. All
76 chains shift together, so a load takes as many ``scan_clk`` cycles as the
longest chain has flops, 565 (5.65 us).

==================  ======  ==============================  ==================================  ========  ===
owner               chains  pins                            flops a chain                       lockup    run
                                                                                                latches
==================  ======  ==============================  ==================================  ========  ===
``link_slice``      12      ``scan_in[11:0]``,              518 to 565, chains 0 to 6 on        3, in     H
                            ``scan_out[11:0]``              ``hclk``, 7 to 11 on the four       chains 8
                                                            ``lclk`` trees                      to 10
``u_port<P>``,      16      ``port<P>_scan_in[15:0]``,      429 or 430 on ``lclk`` (chains      none      H
each                        ``port<P>_scan_out[15:0]``      0 to 7), 311 on one lane clock
                                                            each (chains 8 to 15)
==================  ======  ==============================  ==================================  ========  ===

The chains hold 30,250 flops in all (run H). Every scan flop shifts out its
inverted output, so a chain of an odd number of flops returns the
complement of what was shifted in. The ``inverted`` column of
``scan_chains.tsv`` gives this for every chain, counted through the
buffers and inverters between the pins and the partitions, and
``make handoff`` checks each link of every chain on the layout.

Host bus
--------

The host bus is described in the *Link port slice interface*, section Host
bus. In short:

* Both directions use valid and ready, and a beat moves in a cycle where
  both are high. A beat carries four 64-bit words, word 0 in bits 63:0, and
  ``count`` gives the valid words of the last beat minus one.
* Up beats of different ports interleave beat by beat, round robin. The
  beats of one port keep their order.
* The hub sends a beat for a port only against a credit for that port, at
  most one beat for a port in any two ``hclk`` cycles, and holds a port's
  credits at zero while its ``host_port_ready`` is low. After the rise the
  slice returns 64 credits for the port.
* ``host_down_ready`` comes from a register and is the same for every port.

Supply and static drop
----------------------

Both levels run from one 0.7 V supply (0.63 V at SS). Sign-off's static IR
analysis holds the slice's M7 supply pins at the ideal supply, so the
drops below assume no drop at those pins.

==============================  ===========  ===========  =========  ===
level                           VDD          VSS          limit      run
==============================  ===========  ===========  =========  ===
partition                       0.285%       0.247%       1.0%       S
top alone                       1.240%       1.267%       1.5%       S
                                (8.68 mV)    (8.87 mV)
both levels                     1.525%       1.514%       2.5%       S
margin to the 2.5% at the pins  0.975%       0.986%                  S
                                (6.8 mV)     (6.9 mV)
==============================  ===========  ===========  =========  ===

The slice takes 281.9 mW at TT on the bench's workload (run S), with each
partition at the 23.2 mW of its own run and the SRAMs at what their Liberty
view gives, so the figure is an estimate.

Open items
----------

* Setup misses by 1.5 ps at SS in functional mode on 4 endpoints, from
  ``host_up_ready`` into the up beat's registers (sign-off, run S; 1.8 ps in
  the session of run H). Until a layout closes it, the hub must deliver
  ``host_up_ready`` 2 ps inside its 450 ps budget.
* Sign-off of the slice also has one clock pin at 60.006 ps of slew against
  60 ps at TT, 10 slew pins at SS and one capacitance pin open.
* Timed flat, with the partitions' netlists in place of their views, shift
  mode misses hold at the slice's scan outputs by up to 26.3 ps at FF
  (``scan_out[11]``), because the outputs then take their reference at the
  mean ``scan_clk`` arrival over both levels. The tester's strobe for the
  scan outputs must be settled flat with the hub.
* The scan budgets above are those of the layouts of commit 08dd682, at the
  mean arrival of ``scan_clk``. A later layout may count them from the
  ``scan_clk`` pin, and its hand-off SDC is then the reference.
* The LEF's outline is a rectangle over the notches. How the PHY's
  calibration logic is placed there is for the hub's flow to settle.
* The Liberty views list ``VDD`` and ``VSS`` as input pins of no
  capacitance, as ``write_timing_model`` writes the block's supply ports,
  and have no ``pg_pin`` groups.
* The three SPEF files of a level are one extraction, not RC corners.
* The SRAM has a typical timing view only, so every path through it is an
  estimate at SS and FF, and its layout is empty in the slice's GDS. The hub
  merges the SRAM's own layout.
* The 2.5% static drop of the specification covers both levels of the
  slice. Any drop of the hub's grid at the slice's pins comes on top, and
  no share of it has been agreed.
* ``signoff`` counts the 704 PHY ports that run straight to the partitions
  as ports without a buffer. The partition's own sign-off, which finds a
  buffer at every port, stands in for it.
