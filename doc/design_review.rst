Design review
=============

The plan was reviewed against the requirements by reading only. The
reviewers worked concrete cases through it (traffic, limits and mode changes,
resets, area, pins and timing budgets) and kept only the faults that they
could show with a failing case. A second review of the fixed plan worked
through the link protocol and the resets again. The table keeps every
finding with its fix and the run that covers it. Severity is H (breaks
function or a target), M (breaks a corner case or a margin) or L (costs area,
time or effort).

Tests are runs of the top-level testbench, named by ``+test=``. All ten runs
exist and pass. Entries named "timing runs", "flat timing script", "power
grid and IR runs" and "placement runs" beyond the partition's placement are
not run yet, because neither level has been routed. The Gray assertions are
bound to every Gray bus of the RTL, and the Murphi models are described in
*Murphi models*.

.. list-table::
   :header-rows: 1
   :widths: 38 6 34 22

   * - failing case
     - sev
     - fix or reason for none
     - covered by
   * - Each port reads two words (half a beat) per ``hclk`` cycle, and round
       robin per packet lets one port hold the bus. A 9-beat packet then takes
       17 cycles, the host bus runs near 53% and each link falls to about
       57%.
     - H
     - Beats of different ports interleave beat by beat in both directions.
       ``up_merge`` has a two-beat FIFO, the adapter sends a port at most one
       beat in two cycles and only against credit, and credits count beats.
       The shortest packet at full rate is derived in the interface
       description.
     - ``host_rate``, ``workload``
   * - A 34-word commit moves a word pointer by 34, four Gray bits at once, so
       ``hclk`` can sample 62. Two words a cycle on the ``hclk`` side can be
       sampled as no move, giving 511 false credits. A SKP dropped by a
       skipped read moves an elastic pointer by two.
     - H
     - Pointers count rows of two words and packets are padded to whole rows.
       The commit is published through a row pointer that steps one row per
       ``lclk`` cycle. SKPs are dropped on write and added on read.
     - Gray assertions, ``pointers`` model, ``workload``
   * - With credit packets ahead of data, a 3-word credit packet wins every
       packet boundary under load and data never goes, while a count of
       non-idle words still reads 100%.
     - H
     - Every header carries the freed count, a credit packet goes only when
       nothing else is ready, and the link figure counts data-packet words
       only.
     - ``workload``
   * - A ``host_down_ready`` that depends on the beat's port needs 927 ps
       against 909 ps before any cell. A registered ready common to all ports
       would stall every port during one port's reset.
     - H
     - ``host_down_ready`` is registered and port-independent, per-port flow
       control is by credit only, and beats for a port in reset are accepted
       and discarded.
     - ``port_reset``, timing runs
   * - A port reset with a packet open leaves a held beat in ``down_split``
       that becomes a headerless first word. The adapter keeps its old
       credits while the slice returns the whole buffer, 296 credits for 256
       words.
     - H
     - The port's ``hclk`` units are in its reset, ``host_port_ready[P]``
       falls from P's ``hclk`` reset, the adapter zeroes its credits and
       abandons the packet, and credits return only after the rise.
     - ``port_reset``, ``reset_sweep``
   * - ``host_rst_n`` alone resets the buffers while the links run on. Words
       are lost with their credits, a headerless packet is committed at
       release and a send packet is cut.
     - H
     - The top combines ``host_rst_n`` into every partition reset and every
       buffer's ``lclk`` side, so every link retrains.
     - ``host_reset``, ``reset_sweep``
   * - Lanes at opposite ppm, one just before a SKP add and one before a drop,
       differ by 6 + 2 symbols, plus one for rounding into ``lclk`` and one
       for the framing entry. That is 10 entries against a depth of 8.
     - M
     - Tolerated skew is ``DESKEW_DEPTH - 4``, the depth is 10, and lanes
       realign only on a COM seen on every lane.
     - ``skew_extremes``
   * - An 8-entry elastic buffer gated on synchronized pointers has a no-stall
       window of 3.8 to 4.2 symbols once both pointer round trips are
       counted, while each skip moves the fill by a symbol.
     - M
     - The buffer reads and writes every cycle, the synchronized pointers
       only steer SKP drops and adds, and the specification derives depth 16
       and target 8 with the synchronizer lag.
     - ``skew_extremes``, ``workload``, Gray assertions
   * - A write of ``7F`` to the lane enables takes the link down, so the write
       that would restore it can never arrive. A swapped pair aligns but reads
       D21.5 as D10.2, so every packet fails its CRC, the polarity write too.
       A credit limit below the outstanding count wraps unsigned.
     - M
     - Polarity is detected in training with the register as an override,
       lane and polarity writes apply at a retrain after their response with
       a timed fall-back, and the credit limit is signed and clamped.
     - ``registers``, ``errors``
   * - A code violation on a framing symbol, or a credit packet that fails its
       CRC, loses credits with no way back.
     - M
     - Cumulative counts in every header, and loss of alignment or framing
       retrains with the counts carried in TS2.
     - ``credit`` model, ``errors``
   * - The credit loop was counted without the framing word and the
       metastable miss, about 11 ``lclk`` plus 1 ``hclk`` against 12 plus 1,
       so the margin is one cycle rather than three.
     - M
     - Recounted. No stage may be added on the path, and the framing moved
       into the header word (last row).
     - ``credit_loop`` with the ``hclk`` phase swept
   * - The top's own logic can't reach 52% behind 72 x 116 um partitions. The
       324 um strip holds 10,886 um2, the SRAMs take 4,494, and 16,000 cells
       fill 38% of it.
     - M
     - Tall partitions of about 62 x 134 um, channels blocked to placement,
       host registers in the strip's north rows and the strip as short as the
       SRAMs allow. The target stays 52%.
     - floorplan check in CI, placement runs
   * - 24,000 cells fill the planned L at 58% as synthesized, and scan, clock
       tree and repair add 8 to 24%.
     - M
     - The L is sized at the first placement with that allowance, and the
       deskew sits at the bottom of the upper part.
     - placement runs
   * - The partition counts PHY receive hold from its mean register arrival,
       while the top sees only the partition's clock pin, which hides the
       lane tree's insertion.
     - M
     - Short lane trees (about 100 ps), PHY receive ports timed against the
       pin in the partition's own constraints, and flat timing at FF.
     - timing runs, flat timing script
   * - The 60/40 budget split covers setup only, and the partition's timing
       model reads hold 23 to 25 ps optimistic at the top.
     - L
     - Minimum delays that keep 30 ps of hold margin inside the partition,
       and views written one corner per session without
       ``set_driving_cell``.
     - timing runs, flat timing script
   * - 50 ps of SRAM hold plus derate on about 80 inputs of each of 16 SRAMs
       needs about 6,000 delay cells that the top's size leaves out.
     - L
     - Counted at the first placement, with room between the facing SRAM
       pairs, and the planned top size corrected.
     - placement runs
   * - A registered ``send_ready`` across two registered boundaries loses or
       repeats words without a skid buffer. A CRC result 2 to 3 cycles after
       the CRC word would rewind the next packet's header.
     - L
     - An 8-word input FIFO that covers the round trip, and the receive
       stream delayed so that ``recv_drop`` rides on the last word.
     - ``workload``, ``errors``
   * - M3 straps carry nothing, because M3 and M5 are both vertical in the
       ASAP7 technology LEF.
     - L
     - M1 and M2 rails with M4 and M5 straps in the partition.
     - power grid and IR runs
   * - Second review. Lanes at opposite ppm drift apart unless the far end
       sends a different SKP count on each lane.
     - M
     - A receiver accepts 0 to 6 SKPs per lane after each COM, which covers a
       far end that sends 1 to 5.
     - ``skew_extremes``
   * - Second review. A port reset asserted asynchronously into shared
       ``hclk`` logic can reach the arbiter and host registers off an
       ``hclk`` edge.
     - H
     - The port's reset passes its ``reset_sync`` and then two plain ``hclk``
       flops before the port's ``hclk`` units and ``host_port_ready``.
     - By construction. The bench runs show the function only, since RTL
       simulation has no metastability. The sign-off crossings check is
       not run yet.
   * - Second review. A packet whose type is corrupted is not seen as data,
       so its charged words are never written off and leak.
     - H
     - The charged count ``C`` rides in every CRC-protected header, and a gap
       between ``C`` and ``A`` is written off at once.
     - ``credit`` model, ``errors``
   * - Second review. Send credits count beats but the buffer frees rows, so
       every short last beat loses half a credit.
     - M
     - The unused row of a short last beat is counted free at once, and one
       strobe goes per two free rows.
     - ``host_rate``, ``workload``
   * - Second review. The skip packet has no field for the freed count, so it
       can't repair a lost credit packet.
     - M
     - Skip packets carry no count, and a credit packet follows each skip
       packet when nothing else is ready.
     - ``credit`` model, ``errors``
   * - Second review. A strobe right after ``host_port_ready`` falls leaves
       the adapter one credit too many after the reset.
     - M
     - The adapter ignores strobes while ``host_port_ready`` is low, and the
       slice sends the first strobe a cycle after the rise.
     - ``port_reset``, ``reset_sweep``
   * - A separate framing word before each packet caps data-packet words at
       34 of 35 link words (97%) against the 99% target.
     - H
     - The packet start (STP) rides in lane 0 of the header word.
     - ``workload``

Review of the first implementation
----------------------------------

Once both levels had been through routing and a full sign-off run, the
implementation was reviewed by reading the layouts, reports and scripts. Each
finding is fixed at its cause where the fix is known; what is still open
stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1
   :widths: 38 6 34 22

   * - failing case
     - sev
     - fix or reason for none
     - covered by
   * - ``host_up_ready`` arrives 450 ps into the 909 ps ``hclk`` cycle and
       enabled all 263 ``host_up`` pin registers along the north edge. That
       was the top's worst setup path (-108 ps before extra buffering).
     - H
     - Two pin-register banks loaded from registered state, with a registered
       read select in front of the pins. ``host_up_ready`` reaches 3 flops,
       and the new arbiter is proved cycle-equivalent to the old one at its
       outputs.
     - ``host_rate`` (ready held low for stretches until every far end is out
       of credit), the valid/ready hold check in every run, ``workload``;
       sign-off slack of the top
   * - The top closed by four repair rounds and a last stage after detailed
       routing, each routing the whole top again, and func and shift repairs
       undid each other. Global-route repair had been turned off after it
       took 22 minutes on shift-mode hold paths it could not mend.
     - M
     - One implementation SDC holds both modes. Its shift paths into D
       pins, which ``scan_enable`` deselects, are false on ``scan_clk``:
       those were the paths global-route repair chased. Repair runs at
       global routing again, and one ECO stage on the routed top routes
       only the nets it changes. The first top of this flow showed that
       sign-off's shift mode times D pins too, and that the exception hid
       the synchronizer first stages, whose D is a bare wire from another
       clock's register (-78 ps of hold); the synchronizer stages are now
       left out of it.
     - ``make signoff`` (runs/signoff_all.rst)
   * - Three strips sized for the top's 52% all kept upright SRAM columns,
       over which only M6 runs across.
     - M
     - A fourth arrangement laid the SRAMs on their side in two rows under a
       macro-free host band. The router found no access to an M4 pin on a
       horizontal edge (DRT-0073), so the upright pairs stay and the target
       is open after three different arrangements.
     - runs/slice_rows.rst, ``make targets-slice``
   * - The SRAMs moved after global placement, leaving 1,140 cells inside
       their keep-outs, and the channel fences came off at global routing.
     - M
     - Each SRAM is placed on the tracks in the macro script, with rows and
       grid built around it, and the fences stay on through routing.
     - ``make targets-slice``
   * - Flat timing referenced the scan outputs to the ``scan_clk`` mean over
       both levels, the top alone to its own sinks' mean (-26.3 ps of hold at
       ``scan_out[11]`` flat, +19.4 ps in the top).
     - M
     - Each level's scan ports count from the mean arrival at its own
       registers, and the flat run takes the top's reference register from
       a session on the top alone.
     - ``make flat-timing`` (+19.4 ps at ``scan_out[11]`` on the same layout)
   * - Slew and clock-pin misses sat on nets that the last whole-top routing
       lengthened after the repair judged them.
     - M
     - The ECO stage routes only what it changes, and the clock trees are
       built to 50 ps against the 60 ps clock-pin limit.
     - sign-off ``electrical`` and ``clocks`` of the top
   * - The partition filled 55.5% of an L sized without the outline target,
       with 2,856 hold buffers (8.5% of its cells).
     - L
     - The L is sized to the outline of 58% (12,389 um2). The hold buffers
       are counted by class in runs/port_hold.rst.
     - sign-off of ``link_port`` (``die_area_um2``)
   * - A mutant that drops ``link_up`` two ``lclk`` cycles late survived,
       since no bound was given. Three more survived the draw.
     - L
     - The specification bounds the drop (third ``lclk`` edge after the lock
       is lost), and the other three are answered in runs/mutant_proofs.rst.
     - ``errors``, ``make mutant-proofs``
   * - The ECO rounds extracted the routed top and then wrote it. The
       extraction takes the detailed router's patches off the wires in
       memory, so the shift round's router found the M5 port of
       ``host_up_valid`` unreached and stopped (clean-checkout run of
       commit e6f2d2a).
     - H
     - Each extraction runs on its own and writes only the SPEF, which the
       round then reads; no round extracts before it writes its database.
     - ``make eco-slice``, sign-off ``routing`` and ``drc`` of the top
   * - Rows cut exactly at the notch let a cell abut the notch's
       obstruction. One M2 wire ended 13 nm from it, a marker that the
       router could not clear, in the partition built from a clean checkout.
     - M
     - The cut rows end four sites short of the notch; the notch and the
       L's area are unchanged.
     - sign-off ``routing`` of ``link_port``
   * - The fifth top met setup with 20 ps in hand at global routing and
       missed it by 29.9 ps once routed. The loss sits on the arbiter's bank
       data paths (50 to 83 ps; 3.3 ps on average over all endpoints), whose
       slot-select and grant buffers drove 23 to 69 loads over up to 116 um
       and were routed mostly on M2 and M3 with vias at every pin.
     - H
     - The top's flow keeps every net to 16 loads and repairs setup at
       global routing with 40 ps in hand; the ECO stage keeps the same
       fanout cap, with its wire cap at 250 um instead of 100 um.
     - runs/slice_closure.rst (global routing against the extraction);
       sign-off slack of the top
   * - The partition missed shift hold by 3.7 ps at a scan input: sign-off
       references the scan inputs to the register nearest the mean clock
       arrival on its own extraction, which was not the one that the flow
       had picked after the tree (6.2 ps later at FF).
     - M
     - The partition's flow SDC holds the scan inputs 20 ps earlier than
       sign-off's, and the top's ECO shift round keeps 20 ps of hold.
     - sign-off slack of ``link_port`` and of the top (shift, FF)
   * - The ECO stage's shift round repairs hold on the shift SDC alone. On
       the sixth top it put three hold buffers on ``host_down_port[0]``
       ahead of a fork whose other branch was the func setup path to
       ``down_valid[0]``, which then missed by 58.5 ps at SS.
     - H
     - The func round's routed layout lists every net with under 100 ps of
       func setup slack, and the shift round's hold repair leaves those
       nets; a register pin still under its margin gets delay buffers in
       front of that pin only. A last run reports func timing on the
       result.
     - ``make eco-slice`` (its func check), sign-off slack of the top
   * - Review of the training cycle. With a 16-word cycle, a lane enabled
       again reaches the deskew 9 cycles after the others, which can't be
       told from 7 cycles ahead. The lanes paired a cycle off, the link went
       up, overflowed the deskew and went down, and the far end wrote off a
       packet.
     - H
     - The training cycle is 28 words, and an orphan COM is dropped in the
       cycle that it reaches its wait of 9, so a word whose COMs arrive
       within 9 cycles pairs.
     - ``skew_extremes`` (late lane enabled again)
   * - Review of the training cycle. A restarting lane's elastic buffer
       holds a symbol 11 to 12 cycles, 3 to 5 more than a running one, so its
       first COMs can arrive 11 cycles behind, beyond the wait. At a depth of
       13 (wait 12) such an orphan would meet the next cycle's COMs.
     - M
     - At the depth of 10 those words are orphaned, and the lanes pair at
       most two training cycles later, as the specification derives. The
       wait is capped at 11.
     - ``skew_extremes`` (late lane enabled again)
   * - Review of the training cycle. A far end that goes from ``up`` to
       ``down`` can send a skip packet's COM and then a training COM 3 words
       later, so a fresh pairing with a lane 4 or more cycles behind can pair
       those two words.
     - L
     - None. The next COM finds the lanes apart, the alignment error clears
       the FIFOs, and the lanes pair again long before the link can go up.
     - not run
   * - Review of the link-up bound and the two-comma lock. A port reset in
       mid-traffic finds the far end ``up``. It goes down only on this
       port's training words, so its first training COM reaches the lanes
       up to 2 channel delays plus a packet later than the 33 cycles of the
       bound's table, and with 15 ns of channel each way the first up word
       leaves at 315 cycles.
     - M
     - The specification, Resets, states the bound for a far end that is
       training at the release, and says that a far end's reaction to a
       reset in mid-traffic comes on top of it.
     - ``reset_release`` (far end training, releases over its whole cycle)
   * - Review of the link-up bound. The ``ack`` drop applies where the
       transmit link builds a word, so TS2 words built just before a link
       loss leave the pins with ``ack`` 1 in the first cycles of ``down``.
     - L
     - None in the design, since such words are in flight at the loss in
       any case. The specification says which words carry ``ack`` 0.
     - ``ack_timeout``
