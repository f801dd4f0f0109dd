Design review
=============

The plan was reviewed by reading it against the requirements before any design
work, in three passes: ordinary operation, limits and errors and mode changes,
and budgets. Each fault was worked through a concrete case, step by step, and
only faults that could be shown were kept. Cases 1 to 12 came from that review.
Cases 13 to 17 were found afterwards by reading the plan in the same way. The
table records the outcome. Every fix is in the specification or the interface
specification.

The last column names the test or check and the run in ``runs/`` that shows
it. The testbench runs are selected with ``+test=NAME`` on
``tb/comacchio_lb_tb.sv``. Where a row names such a run, it passed in the
top's sign-off run ``signoff_top_r5`` (commit 8f44022) on the RTL and on the
synthesized and final netlists, and in the slice's ``signoff_r8`` (commit
0a44f27), which runs the same bench. The counts quoted from a run are the
bench's own summary lines in the ``signoff_top_r5`` logs. The slice's
directed testbench is ``tb/lb_slice_tb.sv``. Its last recorded run is at
commit be31d3b (``runs/first_synthesis.rst``), before the RTL freeze, and no
run of it on the frozen RTL is recorded.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - no.
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The engine writes entry V into row Y, and in the same cycle the
       displaced entry R replaces V in the victim register. A lookup of V that
       read Y one cycle earlier compares afterwards and finds V neither in the
       old row, nor in the victim register, nor in the stash. It misses and
       learns V again, and after a RETIRE the session moves to the current
       blade.
     - serious
     - Every engine register that holds an entry is searched like a stash
       slot. An entry leaves the engine's registers, and its stash slot is
       released, only two cycles after the write that placed it in a row.
     - ``walk_hazard``, in ``signoff_top_r5``. The slice testbench's walk,
       with lookups of the moved key around the first, a middle and the last
       move, passed at be31d3b and has no recorded run on the frozen RTL.
   * - 2
     - The stash is full and the table near its cuckoo limit. The walk's
       starting slot is released after the first write and taken by a new
       learn. After 8 moves the last displaced entry has no slot, so it is
       lost without a count, or the engine waits for ever and inserts and
       aging stop.
     - serious
     - The starting slot stays reserved until the walk ends. A failed walk
       parks its last displaced entry there, last in insert order.
     - ``stash_overflow``, in ``signoff_top_r5`` (1,145 learns).
   * - 3
     - An upset turns blade 17 into 19, and lookups miss and count the error.
       The aging visit increments the age and writes the row back with check
       bits computed over 19, so the key then hits blade 19 with no error
       counted. The age refresh does the same.
     - serious
     - The engine checks every row that it reads. Aging leaves a failing row
       unchanged, and only an insert reuses it.
     - ``check_aging``, in ``signoff_top_r5``: 492 misses on corrupted
       entries, with the check error counters compared against the model.
   * - 4
     - Software enables aging and then holds ``rst_n``. The configuration
       register's clock gate is closed, so no edge reaches the register and
       aging stays enabled after the reset. A valid stash slot survives the
       reset in the same way and hits after clearing.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - ``reset_core``, ``reset_ahb`` and ``reset_both``, in
       ``signoff_top_r5``. ``reset_both`` starts each of its four rounds from
       random traffic and AHB activity, with AGING set, and fills the stash
       in one round.
   * - 5
     - A MAP write starts just before ``rst_n`` falls. The core never
       acknowledges, so ``ahb_hreadyout`` stays low for the whole reset.
       After clearing, the core sees the request still high and writes the
       cleared next map, with an OKAY response.
     - serious
     - A waiting access watches the synchronized core ready bit and ends with
       ERROR if it falls. The core accepts a request only after it has seen
       the request low since it became ready.
     - ``reset_core``, in ``signoff_top_r5``: ``rst_n`` asserted at each of
       the 38 ``clk`` offsets of a MAP write and of a counter read (17 and 11
       of them ended with ERROR, none with a write after the reset).
   * - 6
     - With 500 ps outside the slice, 290 ps inside and 25 ps uncertainty,
       25 ps were left. Each level times from its own mean clock arrival, so
       5% OCV on 150 to 250 ps of unshared clock path on each side, with any
       difference in mean arrival, fails a path that meets both budgets.
     - serious
     - Budgets of 440 ps outside and 250 ps inside, which leave 125 ps. The
       top's tree holds the levels' mean arrivals within 60 ps.
     - ``make flat-timing``, both levels' netlists and extracted wires at SS
       and FF in both modes, with every slice port path listed against its
       budgets. ``flat_r6`` (``runs/flat_r6.rst``) failed on the databases
       signed off before the clean build: hold -3.3 ps at FF and 14 paths
       over their budgets. The clean build of 24499c7
       (``runs/clean_24499c7.rst``) closes it: ``func`` setup +5.8 ps at SS
       and hold +4.3 ps at FF, ``shift`` hold +6.9 ps at FF, every slice
       port path within its budgets (at most 439 ps outside and 192 ps
       inside). The slices' registers come 15.8 ps before to 7.1 ps after
       the top's mean at SS and 7.0 to 11.7 ps after it at FF, within the
       60 ps that the tree must hold.
   * - 7
     - With VDD and VSS bumps alternating at 50 um, each rail's bumps are
       about 71 um apart with one feed point each. Scaled from a measured case
       of the kit, the SRAMs alone take 1.3 to 1.6% and the whole top 2.2 to
       2.8%, over its 2% share (estimate).
     - serious
     - Each rail's bumps lie on their own 50 um grid, offset by 25 um from the
       other rail's, and each is fed at several points under its 16 um pad.
       The split is checked again after the first power figure.
     - Sign-off's IR check at each level (``runs/power_ir.rst``). The first
       routed top dropped 6.30% on VDD and 6.43% on VSS (``power_ir_r1``).
       With 2.0 um M8 and M9 straps of each net every 6.25 um, the top drops
       1.51% and 1.64% (``signoff_top_r5``), inside its 2%, and the slice
       0.50% and 0.48% (``signoff_r8``), inside its 1%. Closed. Every figure
       rests on the SRAM's typical-only model and is an estimate.
   * - 8
     - After SWAP and RETIRE, a second SWAP makes the old previous map next,
       which is the SRAM now read as previous. MAP writes then land on a live
       map.
     - minor
     - Next is the one SRAM that is neither the new current nor the new
       previous map. RETIRE does nothing when the two roles already share an
       SRAM.
     - ``ahb``, in ``signoff_top_r5``, with SWAP and RETIRE in every order,
       back to back, and MAP writes between them.
   * - 9
     - The reset synchronizer's output falls at once on assertion and feeds
       the synchronous reset of ``res_valid``, which can go metastable while
       the traffic manager samples it.
     - minor
     - The reset synchronizers synchronize assertion as well as release, and
       the minimum reset lengths count their stages.
     - Sign-off's crossings check in ``signoff_top_r5``, which passes with
       the reset pins listed as synchronized by ``lb_reset_sync`` (a check of
       structure only), and ``reset_both``. No simulation shows
       metastability itself.
   * - 10
     - After a RETIRE, a lookup that races the aging write clearing its entry
       may get the learned or the current blade. After a dropped learn,
       whether a later learn of the key finds a slot depends on the engine's
       timing. The model cannot predict either exactly.
     - minor
     - None in the design, because both outcomes are correct. The interface
       specification states both cases, and the testbench accepts either
       blade there.
     - The testbench scoreboard. Both cases are reached in
       ``signoff_top_r5``: ``check_aging`` had 8 hits and 12 cleared entries
       in an aging race, and ``stash_overflow`` 150 hits and 983 misses
       after learns that may have been dropped.
   * - 11
     - An outline of 140 by 140 um with 5,618 um² of SRAM and about
       3,500 um² of cells after growth is 45 to 47% utilized, not 52%.
     - minor
     - The outline is sized from the first synthesis as
       sqrt((cell area x 1.15 + 5,618 um²) / 0.52).
     - The utilization check on the placed slice
       (``scripts/check_floorplan.py``): 140.4 um square, 51.6% placed
       (``place_r2``). The final slice is at 55.2%, over the
       project's 52 ± 3% (``signoff_r8``, ``make check-physical-lb_slice``),
       mostly from about 4,600 hold buffers. The miss stands in
       ``signoff/pending``.
   * - 12
     - A count of the planned logic gives 11,000 to 13,000 slice cells at 16
       stash slots. Over the accepted 8 to 24 slots the depth moves the count
       by only about 4,800 cells, so it cannot reach 24,000.
     - minor
     - Cells are counted at the first synthesis and the depth is set nearest
       24,000. If the slice is still off, the planned size is corrected and
       the gap recorded, without padding or cutting function.
     - ``runs/first_synthesis.rst``: ``STASH_DEPTH`` 21 gives 23,824 cells,
       and the slice synthesized at 23,957 in ``route_r5``. The top's gap
       (12,685 against 16,000) is recorded under Sizes in the specification.
   * - 13
     - A hit queued an age refresh in a four-deep queue. A session in steady
       use was aged out when the full queue dropped its refresh, when a hit
       fell between the visit's read and its write, or at a limit of 1, where
       one visit removes any entry. After a RETIRE its next packet went to
       the current blade.
     - serious
     - One used bit per row, set by every hit and moved with the entry. A
       visit that finds it set writes the age as 0. The bit is sampled again
       at the clearing write.
     - ``check_aging``, in ``signoff_top_r5``.
   * - 14
     - A transient read of the wrong row made a lookup of a resident key fail
       its check and miss. With the maps disagreeing, the key was learned
       again, after a SWAP with another blade, and the insert placed it in the
       key's other bucket. An AND-OR select over the two matches returned a
       blade that neither entry holds.
     - serious
     - A priority select (way 0, way 1, engine registers, last learn, stash
       from the oldest slot), and inserts that discard an entry whose key is
       already in one of its buckets with good check bits.
     - The duplicate-discard case of the slice testbench, which passed at
       be31d3b and has no recorded run on the frozen RTL. The top's bench has
       no such case. The transient wrong-row read itself cannot be produced
       at the ports, since it needs a fault inside an SRAM.
   * - 15
     - ``hresetn`` rises while ``ahb_hreadyout`` is high. For two ``hclk``
       cycles the synchronized reset still holds the slave, so an address
       phase in the first cycle is accepted and then lost, and a write
       disappears.
     - serious
     - The slave refuses every address phase that it samples in reset with
       the two-cycle ERROR, and the transfer has no effect. Otherwise
       ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY in reset, so IDLE
       transfers get a zero-wait OKAY, and ``ahb_hreadyout`` is high from the
       third ``hclk`` edge that samples ``hresetn`` low (the fourth when that
       edge starts an ERROR). With ``hresetn``
       released between edges E0 and E1, an address phase at E1 or E2 is
       refused and the first one carried out is at E3. Software waits three
       ``hclk`` edges after ``hresetn`` rises, or polls until an access gives
       OKAY.
     - ``reset_ahb``, with IDLE transfers during the reset, SCRATCH, AGING,
       MAP and COMMAND writes at E1, E2 and E3, and ``hresetn`` asserted in
       each cycle of a core access. It has no recorded run on the current
       RTL.
   * - 16
     - If the slice's SDC put 440 ps of external delay on its ports, the slice
       could take up to 840 - 25 - 440 = 375 ps inside while the top took its
       440 ps outside. The 125 ps kept for the clock paths would be spent
       twice, and a path that passes at both levels fails flat.
     - serious
     - 565 ps of external delay on the slice's ports, so the slice keeps
       250 ps and the 125 ps belongs to neither level.
     - The slice's SDC, which sign-off holds to 565 ps in ``func``
       (``signoff/lb_slice.toml``), and ``make flat-timing``. The split
       holds in the slice's SDC. ``flat_r6`` found ten inputs over 250 ps
       inside, from the top's slow edges at the slice pins (up to 754 ps of
       slew at SS), and four outputs of ``u_slice3`` over 440 ps outside.
       The slice's views now limit the input slew to 60 ps
       (``runs/views_r1.rst``), and in the clean build of 24499c7 no path
       is over either share (``runs/clean_24499c7.rst``).
   * - 17
     - AGING and INJECT kept in the AHB domain with a copy in the core.
       ``hresetn`` alone returns the AHB copy to its defaults while the slices
       keep the old settings, and ``rst_n`` alone does the reverse. Software
       then reads settings that the slices do not use.
     - minor
     - AGING and INJECT live only in the core domain and are reset by
       ``rst_n`` alone.
     - ``reset_ahb`` (AGING and INJECT read back after ``hresetn``) and
       ``reset_core``, in ``signoff_top_r5``.

The review found these sound: the input path (479 ps), the output path
(269 ps), the SRAM read path (240 ps) and its setup, the logic depth of the
parser, hash, compare and decision stages, the 11-cycle latency, the alignment
of the map and slice paths, the learn bypass, the sharing of banks between
lookups and the engine, clearing in 256 cycles, and the 21 scan chains. SRAM
input hold at FF was expected to close by only 5 to 14 ps with the early SRAM
clock (estimate). The built trees take the table SRAMs' clocks 54 to 73 ps
before the slice registers' mean (``route_r5``) and the map SRAMs' 56 to 80 ps
before the top's (``top_r2``), and hold at FF passes at sign-off at both
levels, +2.4 ps in the slice and +4.7 ps at the top, on paths that end
elsewhere. Paths at the SRAMs remain estimates.

A later change to the architecture gets the same review.
