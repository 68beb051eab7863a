The last repair stage of the top (make eco-slice-fix)
=====================================================

After the four repair rounds of ``make eco-slice`` (make/eco.mk), the top
still missed setup through the host bus's enable, and slew on the loads of
other wide nets. This record covers the cause, read on the top that
``make signoff`` built from a clean checkout at commit 7f1e5ad
(runs/signoff_all.rst), and the stage that follows the four rounds
(make/eco_fix.mk, scripts/link_slice_eco_fix.tcl).

Cause
-----

Sign-off of that top (commit 7f1e5ad) read setup -108.1 ps at SS in func
mode on 92 endpoints, 36 slew pins at SS and 83 at FF, shift-mode hold
-14.7 ps at FF on 213 endpoints, and 2 clock pins at 75.0 ps of slew at TT.
Timing on the repair's own extraction of the routed top (all corners, func
mode, SS) gave the same -108.1 ps::

    host_up_ready (in)                                    787.5
    hold13489/Y (BUFx2_ASAP7_75t_R)                       839.2
    input1303/Y (BUFx12f_ASAP7_75t_SL)                    858.2
    u_arbiter/_5117_/Y (OR2x2_ASAP7_75t_SL)               883.8
    u_arbiter/place6773/Y (BUFx10_ASAP7_75t_L)            912.9
    u_arbiter/load_slew12601/Y (BUFx16f, 83 loads)        949.0
    u_arbiter/_5895_/Y (OA211x2_ASAP7_75t_R)             1197.1
    host_up_data[35]$_SDFFE_PP0P_/D                      1237.1   slack -108.1

The 83 loads of ``load_slew12601`` lie in two rows over 46.5 um
(x 124.5 to 171.0 um, y 205.5 to 209.0 um), with the buffer at the east end.
The extraction gives its net 308 resistor segments and 24.6 fF of wire; the
farthest load sees the edge 108.2 ps after the buffer's output, at 0.34 ns
of slew, and the OA211x2 behind it then takes 248 ps. A scan of every net
of at least 24 loads on the same extraction found 87 such nets whose loads
saw over 240 ps of slew, or whose wire took over 40 ps with under 100 ps of
slack; most of the slew misses at sign-off are their loads (the send FIFOs'
and the arbiter's AO and OA gates). The repair rounds cannot see this:
a net that a round adds has no parasitics in the extraction that it repairs
on, and the next round's routing of the whole top makes it what it is.

The hold buffer ``hold13489`` on the input is the shift round's. In shift
mode the tester holds the input from the mean scan_clk arrival, and its
hold misses end on other registers of the arbiter (``host_up_data[255]``
through ``u_arbiter/_5115_``, -2 ps without the buffer at FF) than its
func-mode setup misses; the round's hold repair knows only shift setup, so
it buffered the shared input.

The stage
---------

On the extraction of the top as the fourth round routed it:

1. Split: each such wide net gets its loads in groups of at most 16 along
   the longer side of their box, and each group but the one nearest the
   driver gets a BUFx6f on the net at the group's centre. The new nets have
   no parasitics yet, so each gets a wire load of 0.25 fF per um of its
   box's half perimeter for the repair that follows.
2. A func round's repair: slew and capacitance (with the case analysis on
   scan_enable and test_mode lifted), setup to 20 ps, hold to 10 ps.
3. Every signal net on a path under 60 ps of setup slack at SS is marked
   dont-touch, except nets into a register, clock gate, latch, SRAM or
   partition (the shift round pads those pins by hand, which odb refuses on
   a dont-touch net), and nets that were dont-touch already (the PHY pins).
4. A shift round of scripts/link_slice_eco.tcl that routes the whole top
   again, padding the partitions' inputs to 60 ps of hold slack on their
   views.
5. The marks of step 3 come off; final report and GDS (variant ``fix``).

First version: buffer copies fed from the buffer's input
--------------------------------------------------------

The first version split a buffer-driven net with copies of its buffer, fed
from that buffer's own input net, took every dont-touch mark off at the
end (the PHY pins' 736 as well), and padded partition inputs to 20 ps. It
ran on a copy of the clean checkout's top (12 threads):

=========================================  ================================
step                                       result
=========================================  ================================
split                                      87 nets, 268 buffers
func repair, before routing                setup +22.7 ps, hold +10.2 ps,
                                           5 slew and capacitance misses
dont-touch                                 569 nets
shift round                                269 hold endpoints, 294 hold
                                           buffers, 83 partition input
                                           buffers; 0 router markers after
                                           the ninth pass
after routing (repair's extraction)        shift hold +7.2 ps; 7 slew and
                                           capacitance misses
=========================================  ================================

``signoff run --only slack,electrical,clocks`` on it: clocks pass (no clock
pin over 60 ps), every hold check passes in both modes, setup at TT passes,
slew fails on 7 pins at SS (worst ``u_arbiter/_4202_/B2`` 0.3845 ns) and
capacitance on 1 (``g_port[1].u_merge/_2791_/Y``, 23.7 fF against 23.04),
and setup at SS fails at **-135.7 ps** on 411 endpoints (-23.26 ns in all)::

    g_port[3].u_merge/head_slot$_SDFFE_PP0P_/QN           424.5
    g_port[3].u_merge/_2777_/Y (INVx8, 39 loads)          513.8
    ...
    u_arbiter/_3476_/Y (AOI21x1_ASAP7_75t_L)              782.0
    u_arbiter/_3486_/Y (OA222x2_ASAP7_75t_L, 10 loads)    914.5
    u_arbiter/_3498_/Y (AND2x2_ASAP7_75t_L)              1024.2
    ...
    u_arbiter/host_up_data[136]$_SDFFE_PP0P_/D           1279.7   slack -135.7

Before the stage, ``_3486_`` drove 3 loads (7.9 fF) and the BUFx6f
``place5855`` behind it drove 67: the copies of ``place5855`` hung on
``_3486_``'s net, spread over the 67 loads' box, gave the OA222x2 35.8 fF
and 235 ps of slew. The repair before routing did not see it, since that
net's extraction still had its three old loads. The stage now hangs its
buffers on the wide net itself, where a strong buffer drives them, keeps
the PHY pins' own dont-touch marks, and pads partition inputs to 60 ps.

The stage at commit 08dd682
---------------------------

``make signoff`` ran the stage in the clean clone (runs/signoff_all.rst),
on the top of commit 7f1e5ad's repair rounds, whose stages it kept by
content:

=========================================  ================================
step                                       result
=========================================  ================================
split                                      87 nets, 268 buffers
func repair, before routing                setup +20.9 ps, hold +10.2 ps,
                                           5 slew and capacitance misses
dont-touch                                 490 nets
shift round                                252 hold endpoints, 291 hold
                                           buffers, 791 partition input
                                           buffers (60 ps); 0 router
                                           markers after the ninth pass
after routing (repair's extraction)        shift hold +6.4 ps; 11 slew and
                                           capacitance misses
stock final report                         setup -0.6 ps, hold +1.4 ps
=========================================  ================================

A full ``signoff run`` of this top (the clone's files, from a copy of
signoff/link_slice.toml, 8 threads) read:

===================  ==================================  ==================
item                 before the stage (commit 7f1e5ad)   after the stage
===================  ==================================  ==================
setup, func SS       -108.1 ps, 92 endpoints, -4.85 ns   **-1.5 ps**, 4
                                                         endpoints, -3.1 ps
setup, TT            passes                              passes
hold, shift FF       -14.7 ps, 213 endpoints             passes (every
                                                         corner and mode)
slew, SS / TT / FF   36 / 34 / 83 pins                   10 / 0 / 0 pins
                                                         (worst 0.4252 ns,
                                                         ``u_arbiter/_3683_
                                                         /A1``)
capacitance          passes                              1 pin
                                                         (``g_port[1].u_merge
                                                         /_3298_/Y``, 25.9 fF
                                                         against 23.04)
clock pin slew, TT   2 pins, 75.0 ps                     1 pin, 60.006 ps
                                                         (60 ps limit)
routing, LVS, drc    pass                                pass
===================  ==================================  ==================

The four setup misses are ``host_up_ready`` into ``host_up_data[230]`` and
its neighbours, now through the split buffers; the slew and capacitance
misses are single nets that the last routing lengthened. The copy's run
also failed ``levels`` (its link_port GDS had no sign-off run in that
folder) and recorded its figures under the copy's name; neither holds for
the run of signoff/link_slice.toml itself.

A further round with incremental routing: not taken
---------------------------------------------------

A last func round of scripts/link_slice_eco.tcl on this top (ECO_ROUTE 1
without ECO_REROUTE_ALL, setup margin 5 ps, hold margin 0, and the SPEF that
the shift round extracted read in place of a new extraction, so that the
router's patches stay in the database) ran on a copy of the clone's top as
a trial stage of its own. It split 2 clock leaves (one of them
``held_row[11]``'s), put 8 buffers on 14 slew nets and swapped pins on 3
cells (+6.6 ps on its extraction), and took the wires off 51 nets.
Detailed routing kept every other wire. A pin without an access point
(``g_port[2].u_merge/slot_high[190]/SE``) stopped the first try after its
first pass; the second ran its 64 passes and ended at **536 markers**
(241 shorts, 130 end-of-line keep-outs, 127 metal spacing), several of them
on clock root nets beside VSS that the round did not touch. So keeping the
other wires does not give a clean top here, even with the patches kept,
and the stage was not added to the flow. The next round of any kind routes
the whole top again.
