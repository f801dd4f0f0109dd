Comacchio-LB specification
==========================

Comacchio-LB is the GTP-U session-affinity distributor of an 800 GbE
mobile-core gateway front end. It sits between the MAC, which merges two
400 GbE ports into one header stream, and the traffic manager, which queues
each packet to one of up to 256 processing blades. Every ``clk`` cycle the
block takes the first 64 bytes of one packet, finds the GTP-U tunnel and the
user's inner address, and returns the blade for that packet 11 cycles later.

A session keeps its blade when software changes the blade weights. The block
holds a current and a previous blade map. While they disagree for a packet, the
packet goes to its previous blade and its session is learned into a table, so
later packets of that session hit the table and stay where they are.

The block is built in ASAP7 at 1.190 GHz. It has a top level and one hardened
partition, the table slice, which is placed four times. It holds 19 SRAMs of
type ``fakeram_256x128``: three map SRAMs at the top and four table SRAMs in
each slice. What is seen at the ports and registers is specified in the
interface specification (``doc/interface.rst``), and this note refers to its
sections by name.

The sign-off configurations use the following names, so they are fixed.

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level, module and sign-off name
     - ``comacchio_lb``
   * - partition, module and sign-off name
     - ``lb_slice``, instances ``u_slice0`` (north) to ``u_slice3`` (south)
   * - core clock
     - ``clk``, 0.840 ns
   * - AHB clock
     - ``hclk``, 2.500 ns, asynchronous to ``clk``
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns)
   * - resets, active low
     - ``rst_n`` (core), ``hresetn`` (AHB)
   * - wrappers
     - ``lb_sram_256x128``, ``lb_clock_gate``, ``lb_sync``, ``lb_reset_sync``
   * - sizing parameter
     - ``STASH_DEPTH``, 8 to 24

Pipeline
--------

The header window starts at the outer IPv4 header, because the MAC strips
Ethernet and VLAN tags. The pipeline has no stall and no backpressure, so every
header leaves exactly 11 cycles after it was sampled, within the 18 cycles that
the requirements allow. The latency is one constant in the RTL.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - registered at this edge
   * - 0
     - top, west
     - input registers for ``hdr_valid``, ``hdr_handle`` and ``hdr_data``
   * - 1
     - parser
     - outer IPv4 checks, UDP destination port, window shifted by IHL
   * - 2
     - parser
     - GTP-U version, PT and message type, optional field, up to two
       extension headers
   * - 3
     - parser
     - inner version and source address, 96-bit key, exception flag
   * - 4
     - hash, dispatcher
     - both CRCs of the key, dispatch register (key, slice, bucket0,
       bucket1), map SRAM address
   * - 5
     - slice, map
     - slice request register, map SRAMs sample the map index
   * - 6
     - slice, map
     - table SRAMs sample one bank in each way, map row register
   * - 7
     - slice, map
     - read data register, current and previous blades selected and
       registered
   * - 8
     - slice
     - key compare in both ways, check bits, engine register and stash
       search, map blades registered in the slice
   * - 9
     - slice
     - hit select, map decision, learn into the stash, response register
   * - 10
     - top, east
     - return register, 4-to-1 merge by ``rsp_valid``
   * - 11
     - top, east
     - output registers for ``res_*``

The map path runs beside the slice path. The current and previous blades are
registered at edge 7 in the west strip and broadcast on ``map_cur_blade`` and
``map_prev_blade`` to all four slices. Only the slice that took the request
three cycles earlier uses them, at edge 9.

The handle, the valid bit and the exception flag travel from edge 0 to edge 11
in a delay line through the middle channel of the slice column. An exception
goes to no slice. Its current blade is carried east beside the handle, and the
merge at edge 10 takes it when no slice responds.

Parser, key and hashes
----------------------

The parser follows Header parsing in the interface specification. It checks the
outer IPv4 and UDP headers at edge 1, the GTP-U header with its optional field
and at most two extension headers at edge 2, and extracts the inner source at
edge 3. The inner offset is at most 48 bytes, so the inner source prefix always
lies within the 64-byte window. With IHL 5 that leaves 12 bytes for the 4-byte
optional field and up to 8 bytes of extension headers, and every IPv4 option
takes from the same room. At most two extension headers are accepted, so the
parser needs no chain walk.

A packet that is not an outer IPv4/UDP/GTP-U G-PDU, or whose inner prefix lies
beyond byte 63, is an exception. Its key is built from the outer addresses. It
gets the current map's blade with ``res_error`` set, and it never looks up or
learns.

Both hashes are CRCs over the 12 key bytes, as given in Hashes in the
interface specification. Each is a fixed XOR network of the 96 key bits and
fits in one stage. The slice keeps its own copies of the nine bucket bits of
both CRCs, to rehash entries that the insert engine displaces.

Table slice
-----------

Ways and banks
~~~~~~~~~~~~~~

Each slice holds two cuckoo ways of 512 buckets. Each way is two SRAM banks of
256 rows, and one 128-bit row holds one entry, laid out as in Table entry of
the interface specification. Bit 0 of a bucket selects the bank and bits 8 to
1 the row.

A lookup reads only its own bank in each way, so it occupies two of the four
SRAMs. The insert engine uses the other bank of each way in the same cycle.
Lookups get every SRAM cycle they need, so an insert never delays a lookup,
even when every key lands on one slice.

Lookup
~~~~~~

At edge 8 the slice compares the key with both rows read, with every engine
register that holds an entry (the read data and victim registers) and with
every stash slot. A valid entry that holds the key is a match, and a row read
from an SRAM counts only with good check bits. At edge 9 the first match in
this order gives the blade: way 0, way 1, the engine registers, the learn of
the previous cycle, the stash from the oldest slot. We use a priority select
instead of an AND-OR of all matches because two entries of one session can
briefly hold different blades (see Duplicate entries below), and an AND-OR
would then return a blade that neither holds.

On a miss the slice compares ``map_cur_blade`` with ``map_prev_blade``:

- When they are equal, the packet gets the current blade and nothing is
  learned.
- When they differ, the packet gets the previous blade, and an entry holding
  the key and the previous blade is written into a free stash slot at edge 9.
- When the stash is full, the learn is dropped and counted on ``evt_drop``.
  The packet still gets its previous blade.

A lookup one cycle behind a learn searches the stash at edge 8, the same edge
at which the learn is written, so it cannot see it there. A one-entry bypass
compares each lookup at edge 9 with the learn of the cycle before. A lookup
issued one cycle after a learn therefore hits the learned entry, and a session
never learns twice while its entry is held.

Stash
~~~~~

The stash is ``STASH_DEPTH`` registered slots. Each slot holds the key, blade,
age, used bit and both bucket indices of one entry, and the slots are kept in
insert order. Every lookup searches every slot. The insert engine always takes
the oldest entry.

Insert engine
~~~~~~~~~~~~~

The insert engine is the only writer of the table SRAMs. It moves stash entries
into the ways and makes the aging visits. It takes a bank only in a cycle in
which the lookup does not use it.

- It reads bucket0 and then bucket1 of the oldest stash entry, and checks the
  check bits of both rows.
- If either bucket holds the key with good check bits, the stash entry is a
  duplicate and is discarded.
- Otherwise it writes the entry into bucket0 if that is free, otherwise into
  bucket1. A free bucket holds an invalid entry or one with failing check
  bits.
- If both buckets are taken, it writes the entry over the resident of bucket0.
  The displaced entry is rehashed to its bucket in the other way and carried
  on in the victim register. Each move alternates ways, up to 8 moves.

A moved entry must stay visible to lookups while it is in flight. A lookup that
read row Y just before the engine writes an entry into Y sees the old contents,
and its compare comes after the write. The entry must still be in a register at
that compare, or the lookup finds it nowhere. An entry therefore leaves the
engine's registers, and a stash slot is released, only two cycles after the
write that placed the entry in a row, which covers every lookup that read the
row before the write. This is the central hazard of the slice. The testbench
must hit it at the first, a middle and the last move of a walk.

The stash slot of the entry that starts a walk stays reserved until the walk
ends, and no learn can take it. When a walk reaches 8 moves, its last displaced
entry is parked in that slot, behind the other entries in insert order. A walk
therefore never loses an entry, and the engine never waits on a full stash.

With evenly spread keys a slice sees a lookup in one cycle of four, so each
engine access finds its bank free in seven cycles of eight. An insert into a
free bucket needs two reads and a write, and each further move needs one read
and one write, so the 16 cycles allowed per insert leave room for several
moves. A stream of one key can keep the engine off that key's banks for as
long as it lasts. The entry then waits in the stash, where lookups find it.

Duplicate entries
~~~~~~~~~~~~~~~~~

A transient read of the wrong row can make a lookup of a resident key fail its
check and miss. If the maps disagree, the key is then learned again, and after
a SWAP its previous blade can differ from the resident's. The insert finds the
resident in one of the buckets with good check bits and discards the new entry.
Until then the priority select returns the resident's blade, because way 0 and
way 1 come before the stash.

Check bits
~~~~~~~~~~

Every entry carries eight check bits over its data and its row address
A = {way, bank, row}, as defined in Table entry of the interface
specification. We follow the address parity check of Fault Detection in RNS
Systolic Arrays (the fault classes A and C, and Theorem II). A single flipped
data bit changes one parity. A read of the wrong row whose address differs in
one bit, as from a decoder fault, changes one parity too. The paper keeps a
content parity and a separate address parity. We fold the address into all
eight check bits instead, so a row needs no further bits.

- A lookup reads a failing entry as a miss and counts it on
  ``evt_check_error``, which reports up to three failing rows a cycle (two
  lookup reads and one engine read).
- The engine checks every row it reads. An insert treats a failing row as
  free. Aging leaves it unchanged and counts it.
- Only an insert reuses a failing row, so a corrupted entry is never written
  back with fresh check bits.

Aging
~~~~~

Aging works as set out in Aging of the interface specification. Each slice
keeps one used bit for each of its 1,024 rows in flip-flops beside the SRAMs,
since setting a bit in an SRAM row on every hit would need a write. A hit sets
the used bit at edge 9. The bit travels with its entry through the engine's
registers and the stash, and a hit on an entry in flight sets the bit where the
entry is.

When aging is enabled, the engine visits one row every interval and goes
through all 1,024 rows in turn. A visit reads the row, then writes the age back
as 0 (used was set), increments it, or clears the row when the new age reaches
the limit. A cleared row holds zeros with the check bits of its address. The
used bit is sampled again at the clearing write, so a hit whose read data was
loaded three or more cycles before the clearing write keeps the entry. Visits
run between two inserts and never inside a walk, so a row that a walk has read
does not change under it.

A lookup whose read data was loaded at most two cycles before the aging write
clears its row may hit or miss, and the entry may be cleared after a hit.
Ordering rules in the interface specification accepts both.

Check error injection
~~~~~~~~~~~~~~~~~~~~~

Injection works as set out in Check error injection of the interface
specification. It
exercises detection from the SRAM row through compare and counter, much as the
single noise injection test does in Implementation of High Reliable
Fault-Tolerant Digital Filter Using Self-Checking Pulse-Train Residue
Arithmetic Circuits (I. Introduction). The corrupted entry reads as a miss on
every lookup and is counted. If the maps disagree, the miss learns the key
again, and the insert writes it into bucket0 when that is free, otherwise into
the failing row. A failing row that stays is counted on every lookup that
reads it.

Clearing
~~~~~~~~

After ``rst_n`` is released, every table and map SRAM row is cleared in 256
cycles, all 19 SRAMs in parallel. A table row becomes a cleared row, and a map
row holds blade 0 in all 16 entries. Each slice raises ``rsp_ready`` when its
rows are done. STATUS.ready is set when every slice is ready (each slice's
ready is registered once at the top) and the map SRAMs are cleared. Headers
are not accepted during reset or clearing and give no result.

Capacity
~~~~~~~~

Two-choice cuckoo hashing with one entry per bucket fills to about half of its
1,024 entries before insert walks start to fail, and the stash absorbs the
rest until it overflows. The reference model (``python3 -m model.occupancy``,
fill seeds 1 to 20, walks of up to 8 moves) measures:

- the first failing walk at a mean occupancy of 0.464 (341 to 588 entries
  over the seeds),
- 1% of walks failing at 0.430 (440 entries) and 10% at 0.578 (592 entries),
  from 20,000 trial walks at each load,
- the stash overflowing after 644, 686 and 721 learned sessions on average
  for depths of 8, 16 and 24.

A slice therefore learns about 440 sessions reliably, and about 700 before
learns are dropped, at best. The stash figures assume the engine places
entries between learns as fast as it can, so a burst of new sessions drops
learns sooner.

Without aging, entries leave the table only at a core reset, so the table
fills once and every later learn is dropped. An entry that was hit is cleared
after between limit and limit + 1 sweeps without another hit, and a sweep is at
most 1,024 x 65,535 cycles (56 ms).

Maps and roles
--------------

The three map SRAMs hold 4,096 eight-bit entries each, 16 to a row. Three role
pointers, not copies, decide which SRAM is current, previous and next, with
the rules of Maps and roles in the interface specification.

- Lookups read the current and previous maps every cycle, and the AHB writes
  only the next map. Next never equals current or previous, so no map SRAM is
  shared between lookups and the AHB.
- A MAP write is a read-modify-write of one 128-bit row of the next map, which
  replaces the four entries of the word.
- A role change takes effect between two packets at the map read (edge 5), so
  every packet sees one consistent pair of maps.

Bring-up loads the next map, then SWAP and RETIRE, as in Bring-up in the
interface specification.

AHB slave and handshake
-----------------------

The AHB-Lite slave runs on ``hclk`` at the north end of the west strip. ID,
STATUS and SCRATCH live in the AHB domain. COMMAND, ROLES, AGING, INJECT, the
counters and the MAP window live in the core domain, as listed in AHB
registers of the interface specification. The counters are in the east strip
and count the slices' ``evt_*`` outputs.

An access to the core domain crosses by one four-phase request and acknowledge
handshake:

- The AHB side holds the address, write flag and write data stable, then
  raises the request.
- The core sees the request through a two-stage ``lb_sync``, carries out the
  access, places read data in a stable register, and raises the acknowledge.
- The AHB side sees the acknowledge through a two-stage ``lb_sync``, ends the
  transfer and drops the request.
- The core drops the acknowledge one cycle after it sees the request low.

The transfer has wait states until the acknowledge arrives. The payload
crosses without a synchronizer because it is stable before the request can be
seen, and its paths carry a timing exception with that reason.

The AHB side also watches the synchronized core ready bit. If it falls while an
access waits, the access ends with ERROR and the request is withdrawn. The core
accepts a request only after it has seen the request low since it became
ready, so no request from before a core reset is carried out after it. The
full behaviour is in AHB behaviour of the interface specification.

Clocks
------

- ``clk`` is one minimum packet time at 800 Gb/s. That is 84 bytes (a 64-byte
  frame with preamble and inter-frame gap) x 8 / 800 Gb/s = 0.840 ns, or
  1.190 GHz.
- ``hclk`` is 2.5 ns (400 MHz), asynchronous to ``clk``.
- In ``shift`` mode both clocks run at 10 ns (100 MHz) from the tester.
- The crossings are the AHB request and acknowledge, the ready status, and the
  two reset synchronizers. AGING and INJECT live in the core domain, so the
  slices' ``cfg_*`` inputs cross nothing.
- Each slice has its own tree inside the hard macro from its ``clk`` pin. The
  top's tree holds the mean arrival at its own registers within 60 ps of the
  slices' mean arrival.
- The SRAM clocks are taken early from the register tree, as set out under
  Timing budgets.

Clock trees
~~~~~~~~~~~

Both levels build the register tree with the tree builder, with the SRAM
clock pins off the tree. Each SRAM then gets a buffer beside its clock pin,
fed from the tap of the register tree that lands it about 60 ps before the
registers' mean arrival. Clock wires are estimated on M5, where the tree is
routed, and sink clusters are held to 40 um.

The slice's registers sit 363 ps after its ``clk`` pin at SS and 208 ps at FF
(routed slice, undriven pin). The slice's view stage measures this figure,
and the top's tree uses it as follows:

- The slices' clock pins stay off the top's main tree. Left on it, the tree
  builder balanced them by their views' clock tree paths and pulled the top
  registers to 751 ps, and the clock gates' enables then lost 300 ps.
- A root buffer beside the ``clk`` port drives one repeated line to each
  slice's clock pin, with a buffer at least every 70 um, because an
  unbuffered 300 um line took 270 ps.
- While the slices' registers come later than the top registers' mean,
  buffers go at the root of the top's main tree. While a slice's registers
  come earlier, buffers go in front of its clock pin. Each slice ends within
  15 ps of the mean.

The cost is insertion delay. The top registers sit near 650 ps at SS, and the
5% derates on that common path, which a port path does not get back, add
about 60 ps to the hold of every port register. Hold buffers on the ports
make this up, at both levels.

Resets
------

Both resets are active low and synchronized in their own domain by
``lb_reset_sync``, for assertion as well as release. Every other flip-flop uses
a synchronous reset, because the ASAP7 scan flip-flops have no reset pin, and
an asynchronous assertion would reach them untimed. Each reset must therefore
be held while its clock runs. Only control state and valid bits are reset, and
data registers are not. The top's core reset reaches each slice as a
registered synchronous reset on the slice's ``rst_n`` pin, which the slice
registers once more before using it. ``test_mode`` bypasses both
synchronizers, so that the tester controls the resets.

``rst_n`` alone does the following:

- It clears every valid bit in the header, parser, dispatch, slice and result
  pipelines, so a header in flight when the reset reaches its stage gives no
  result.
- It empties the stash, stops the insert engine and aging, and resets the
  roles, AGING, INJECT and the counters.
- On release the table and map SRAMs are cleared, and STATUS.ready stays 0
  until clearing is done.
- A waiting core access ends with ERROR. While the core is in reset or
  clearing, core accesses get ERROR at once, and ID, STATUS and SCRATCH still
  answer.

``hresetn`` alone does the following:

- It returns ID, STATUS and SCRATCH and the AHB state machine to reset.
- It leaves the maps, roles, table, AGING, INJECT, counters and traffic as
  they are, and results continue unchanged.
- The AHB side is in reset from the third ``hclk`` edge that samples
  ``hresetn`` low. With ``hresetn`` released between ``hclk`` edges E0 and E1,
  the synchronized reset rises after E2.
- In reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, so an IDLE
  transfer gets a zero-wait OKAY. ``ahb_hreadyout`` is high from the third
  edge that samples ``hresetn`` low, or from the fourth when the third starts
  an ERROR.
- An address phase sampled in reset, at E2 or earlier, is refused with the
  two-cycle ERROR and has no effect. The first address phase carried out is
  one sampled at E3 or later, so software waits three ``hclk`` edges after
  ``hresetn`` rises, or polls until an access gives OKAY.
- An access still waiting when the AHB side enters reset ends with the
  two-cycle ERROR, and its request is withdrawn. If the core had already taken
  the request, the core completes it, so software reads back ROLES or the map
  word to find out whether an interrupted access took effect.

When both are asserted, each domain follows its own rules. The order of
release does not matter, because the AHB side answers core accesses with ERROR
until it sees ready.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A synchronizer delays a reset but does not shorten it. The minimum length is
set by what must happen while the pin is low, plus one cycle because the first
sample of an asynchronous edge can resolve either way. The lengths themselves
are given in Reset lengths of the interface specification.

For ``rst_n`` the top and every slice must be in reset together on at least one
edge, so that no register leaves reset while another is still entering it.

.. list-table::
   :header-rows: 1

   * - item
     - ``clk`` cycles
   * - first sample of the falling pin, which may be missed
     - 1
   * - offset of the slices' reset behind the top's: the top's copy beside
       each slice, the slice's own register, and the used-bit groups' register
     - 3
   * - one edge with the whole core domain in reset
     - 1
   * - total
     - 5

- One shared edge clears every pipeline, because every stage's valid bit is
  reset at once.
- A gated register sees the reset at the same edge as the others, because the
  gate's enable includes the reset.
- The AHB side needs up to three ``hclk`` cycles, about nine ``clk`` cycles,
  to see ready fall. The reset itself need not cover this, because clearing
  keeps ready low for 256 cycles after release.

The 8 cycles of the interface specification leave 3 cycles for reset
distribution registers that timing may add in either level, each of which adds
one cycle of offset.

For ``hresetn``, the acknowledge of an access that the reset interrupted must
not reach the AHB side after it has left reset, or the first access after the
reset could take it as its own. The core completes every request that it has
accepted, so this acknowledge can rise after the request is withdrawn. The
slave raises a new request only while it sees the acknowledge low, and no
earlier than E4, so an acknowledge that has fallen by E2 is harmless. Times
count from the edge at which the slave withdraws the request, the third
``hclk`` edge that samples ``hresetn`` low.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - latest acceptance of the withdrawn request, which rose one ``hclk``
       cycle earlier (3 ``clk`` cycles to see it, 1 to accept it)
     - 0.86 ns
   * - MAP access acknowledged (7 ``clk`` cycles) and the acknowledge dropped
       on the request low (1 cycle)
     - 7.58 ns
   * - E2, with ``hresetn`` low for 6 ``hclk`` cycles and its first sample
       missed
     - 10.0 ns

The 6 cycles of the interface specification leave 2.42 ns. With 5 cycles, E2
could come at 7.5 ns, before the acknowledge falls.

Test
----

Full scan covers every flip-flop except the stages of ``lb_sync`` and
``lb_reset_sync``. No chain crosses clock domains or ends on a synchronizer's
first stage.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
   * - each slice
     - 4
     - ``clk``
   * - top
     - 4
     - ``clk``
   * - top
     - 1
     - ``hclk``

The top therefore has 4 x 4 + 4 + 1 = 21 ``scan_in`` and 21 ``scan_out``
ports, numbered as in Top-level ports of the interface specification.
``scan_en`` selects shift. ``test_mode`` is static and bypasses the reset
synchronizers.

Clock gates come from ``lb_clock_gate`` on the kit's ICG cell, with its test
enable driven by ``scan_en``. They gate the header and parser pipeline by
valid, the stash slots, the counters and the configuration registers. Every
gate's enable includes its domain's reset, because a register behind a closed
gate would otherwise never see its synchronous reset.

Floorplan
---------

Slice
~~~~~

The slice is a near-square hard macro at 52% utilization, routed on M1 to M6.
Its side is set from the first synthesis:

    side = sqrt((cell area x 1.15 + 5,618 um²) / 0.52)

- 5,618 um² is the four table SRAMs, each 16.72 um by 84 um.
- 1.15 allows for growth from synthesis to the final layout (repair buffers,
  clock tree, hold buffers and taps).
- A cell area of 2,750 to 4,000 um² gives a side of 130 to 140 um.

Utilization is measured on the placed and final layout, with cells, taps and
SRAMs over the core area and without fill or decap.

The four SRAMs stand in a band along the north edge as two back-to-back pairs,
with their pin edges facing the logic columns beside them. The stash, the
compares and the engine sit below the band.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``clk``, ``rst_n``, ``req_*``, ``map_*``, ``cfg_*``
   * - east
     - ``rsp_*``, ``evt_*``
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``

Top
~~~

The four slices stand in one column, all in orientation R0, with 10 um plain
channels between them. Every slice faces the west strip with its request edge
and the east strip with its response edge, so the four placements differ only
in their vertical distance from the dispatcher, and one set of port budgets
holds for all of them.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - width
   * - west strip
     - header input registers at the edge, parser, hashes and dispatch
       register at mid-height, the three map SRAMs in a column beside the
       slices with their pins facing the parser, AHB slave at the north end
     - about 45 um
   * - slice column
     - ``u_slice0`` (north) to ``u_slice3`` (south)
     - 130 to 140 um
   * - east strip
     - return and output registers at mid-height beside the ``res_*`` pins,
       counters
     - about 20 um

- The die is about 45 + 135 + 20 = 200 um wide. Four slices of 130 to 140 um
  and three 10 um channels take 550 to 590 um, so the die is 560 to 600 um
  tall. Its area becomes a locked goal at RTL freeze.
- The header pins span the middle 300 um of the west edge and the result pins
  the middle of the east edge, and ``clk`` is on the west edge beside the
  header pins. The AHB pins, ``hclk`` and ``hresetn`` are on the north edge,
  and ``rst_n``, scan and test on the south edge.
- The top routes signals up to M7. It routes horizontally only in its strips
  and channels, and vertically over the slices on M7.

We rejected a 2 by 2 array of slices. The east slices' request pins and the
west slices' response pins would share the 12 um channels, and M7, the only top
signal layer over a slice, is vertical, so nothing could cross a slice
horizontally.

Power grid
----------

- The slice grid has M1 and M2 followpins and M5 and M6 straps, with M5
  crossing the SRAMs' M4 rails. Its supply pins are the M6 straps.
- The top has an M8 and M9 mesh over the whole die. Via stacks join it to the
  slices' M6 straps and to the strips' own M5 and M6 grid.
- The supply sources are the chip's bumps. Each rail's bumps are on their own
  50 um grid, and the VDD and VSS grids are offset by 25 um in both
  directions, which gives about 4 x 12 = 48 bumps per rail over the die.
- Each bump is given to the IR analysis as several feed points on the M9
  straps under its 16 um pad. A single point per bump overstates the drop by
  about a factor of two.

Static IR drop is at most 3% per rail. The slice's drop from its M6 pins to its
cells adds to the top's drop from the bumps to those pins, so we give 1% to the
slice and 2% to the top, which is 6.3 mV and 12.6 mV at 0.63 V. Each SRAM is
taken at 3 mW at one access per cycle, 57 mW for all 19 (estimate, typical-only
SRAM model). With VDD and VSS alternating on one 50 um grid, each rail's bumps
would be about 71 um apart with one feed point each, and the top's estimated
drop would exceed its share (case 7 of the design review). The split is checked
again once the workload gives the first power figure.

Timing budgets
--------------

All targets are at SS, 0.63 V, 100 C, with hold also at FF. We use 5% OCV on
cells and nets and 10% on the SRAMs, because the SRAMs have only a typical
view. Uncertainty is 25 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic
     - consequence
   * - header pin to input register
     - 840 - 336 - 25 = 479 ps
     - input registers within about 20 um of their pins
   * - output register to result pin
     - 840 - 546 - 25 = 269 ps
     - output registers at the east edge, one buffer to the pin
   * - AHB pin to register, register to pin
     - 2,500 - 1,250 - 25 = 1,225 ps
     - slave at the north end of the west strip
   * - SRAM clock to ``rd_out`` (estimate)
     - 218 x 1.10 = 240 ps
     - read data registered before the compare
   * - SRAM address, data and control setup (estimate)
     - 50 x 1.10 = 55 ps
     - driven from registers next to the macro's pin edge
   * - dispatch register to slice request register
     - 440 ps outside the slice, 250 ps inside
     - one set of slice budgets for all four placements
   * - slice response register to return register
     - 250 ps inside the slice, 440 ps outside
     - the same

Slice ports
~~~~~~~~~~~

The slice's port budgets are set against the farthest placement. The outside
path needs about 250 ps there (clock to output, about 250 um of repeated wire
and the split to four slices), which leaves about 190 ps of its 440 ps.

    440 outside + 250 inside + 25 uncertainty + 125 margin = 840 ps

Each level times its part from its own mean clock arrival, and only flat timing
sees both clock paths. The 125 ps covers 5% OCV on the unshared clock paths,
150 to 250 ps on each side and so at most 2 x 12.5 = 25 ps, and the difference
between the levels' mean arrivals, which the top's tree holds within 60 ps.
That leaves about 40 ps.

- The slice's SDC puts 840 - 25 - 250 = 565 ps of external delay on its
  ``rst_n``, ``req_*``, ``map_*``, ``cfg_*``, ``rsp_*`` and ``evt_*`` ports,
  so the slice keeps 250 ps inside.
- The top holds the outside part of every slice port path to 440 ps.
- The 125 ps belongs to neither level. An external delay of 440 ps would let
  the slice spend up to 375 ps inside, and the margin would then be spent
  twice.
- Flat timing of the assembly, with both levels' netlists and extracted
  parasitics at both corners in both modes, is the final judge of every slice
  port path, and lists each against its budget.

SRAM clocks
~~~~~~~~~~~

The SRAM clocks are taken from the register tree about 60 ps before the mean
arrival at the flip-flops at SS, and about 35 ps before at FF (estimates,
typical-only SRAM model). The early edge covers most of the SRAMs' 55 ps input
hold and gives the read path the same 60 ps. The SRAM inputs lose 60 ps of
setup, which registers next to the pin edge can spare. At FF the SRAM input
hold closes by only about 5 to 14 ps, and hold buffers make up the rest.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - make-up
   * - slice
     - 24,000 cells, 4 SRAMs
     - 23,957 cells, 5,045 flip-flops, at ``STASH_DEPTH`` 21
     - stash, compares, insert engine, used bits, SRAM ports
   * - top logic
     - 12,700 cells, 3 SRAMs (16,000 before the first synthesis)
     - 12,685 cells, 3,403 flip-flops
     - header and parser pipeline, hashes, dispatch, map path, return
       merge, AHB slave, counters
   * - all
     - 4 x 24,000 + 12,700 = 108,700 cells, 19 SRAMs
     - 4 x 23,957 + 12,685 = 108,513 cells
     - four slices and the top

The counts are of the synthesized netlist of each level, without the SRAMs
and the slices. The slice's figure is that of ``route_r5``
(``runs/route_r5.rst``) and the top's that of the sign-off runs since
``top_r2`` (``runs/signoff.csv``).

Slice
~~~~~

A count of the planned slice logic gave only 11,000 to 13,000 cells at 16
stash slots, and the used bits, 1,024 flip-flops with their row decoding, were
not in it. The first synthesis (``runs/first_synthesis.rst``) put the slice
near 20,000 cells before the stash, and measured about 400 cells a stash slot
(20,266 cells at 12 slots, 25,233 at 24) against the 300 that we had assumed.

``STASH_DEPTH`` moves the size most. The range of 8 to 24 moves a slice by
about 16 x 400 = 6,400 cells and the total by four times that. A depth above
16 adds a level to the stash search.

- Cells are counted at the first synthesis.
- ``STASH_DEPTH`` is then set within 8 to 24 to come nearest 24,000 slice
  cells.
- If a level is still off its planned size with the depth set, the planned
  size is corrected and the gap recorded. The design is neither padded nor
  cut.

``STASH_DEPTH = 21`` gave 23,824 cells, 176 short of 24,000. Later RTL
changes, last a reset register for each used-bit group (``route_r5``), brought
the slice to 23,957 cells. The planned 24,000 stands.

Top
~~~

The top's 16,000 was an estimate with no count of the planned logic behind it.
The top synthesizes at 12,685 cells and 1,847 um² (``synth_cells.txt`` of the
top), 3,315 cells or 21% under that estimate, with every unit of the plan in
it. We therefore plan the top logic at 12,700 cells and the block at 108,700,
and record the gap here.

The synthesis report accounts for the cells as follows:

- 3,403 flip-flops and 45 clock gates,
- 2,082 inverters and 797 buffers,
- 6,357 other gates, fewer than two for each flip-flop, 898 of them XOR and
  XNOR gates.

The top is a register pipeline with shallow logic between its stages, and its
widest data narrows after the first one. The flip-flops of each unit, from the
synthesized netlist:

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops
     - contents
   * - header input
     - 430
     - the header bits that the parser reads, handle, valid
   * - parser, three stages
     - 717
     - 288-bit GTP-U window and outer addresses, then inner fields, then the
       96-bit key
   * - dispatch
     - 478
     - one request register for each slice (4 x 96 key bits, buckets)
   * - map path
     - 639
     - one 128-bit port row for each map SRAM, write data, address, roles
   * - return merge and result
     - 160
     - handle delay line, return and output registers
   * - counters
     - 737
     - 20 counters of 32 bits, event and read registers
   * - AHB slave and core registers
     - 230
     - SCRATCH, read data, handshake payload, configuration
   * - resets and slice ready
     - 12
     - reset synchronizers, slice reset copies, ``slice_ready_q``

The 512-bit window is registered once. Synthesis removes the input registers
of the 99 header bits that the parser never reads, which the sign-off
configuration lists as unread inputs, and each parser stage keeps only what the
next one needs. Between the registers the logic is shallow, with 6,357 gates
for 3,403 flip-flops. Mapping to the kit's cells also came in below our
estimates in the slice, where a stash slot took 400 to 600 cells against the
750 generic cells that Yosys counts before mapping
(``runs/first_synthesis.rst``).

RTL freeze
----------

The RTL is frozen at commit 8070957. Both levels were built to GDS and run
through sign-off on it. From here on an RTL change needs a reason from a run
report, a review or a failing test, and its record in ``runs/`` names that
reason.

Changes since the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - record
   * - Each slice's ``rsp_ready`` is registered at the top
       (``slice_ready_q``) before the AND into ``core_ready``; STATUS.ready
       rises one cycle later.
     - The four outputs met in an AND tree across the die, and the path
       missed the 715 ps bound on slice port paths by 49 ps at global route
       in two top builds (``runs/top_r1.rst``, ``runs/top_r2.rst``).
     - ``runs/top_r2.rst``; bench, coverage and mutants passed on the
       changed RTL before the rebuild.
