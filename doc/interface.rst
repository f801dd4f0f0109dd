Comacchio-LB interface
======================

Comacchio-LB takes one 512-bit header window per ``clk`` cycle and returns the
processing blade for that packet exactly 11 cycles later. This note gives what
is seen at the ports and registers of the top level ``comacchio_lb`` and of the
table slice ``lb_slice``, fully enough to verify from.

Conventions
-----------

- All control inputs are active high except the resets ``rst_n`` and
  ``hresetn``, which are active low.
- "Edge n" counts rising edges of ``clk`` from the edge that samples the header
  (edge 0).
- Byte 0 of the header window is ``hdr_data[511:504]``. Byte *i* is
  ``hdr_data[511-8i -: 8]``. Multi-byte fields are in network order.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 0.840 ns
   * - ``rst_n``
     - in
     - 1
     - clk
     - south
     - core reset, active low; must be held while ``clk`` runs
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - AHB reset, active low; must be held while ``hclk`` runs
   * - ``hdr_valid``
     - in
     - 1
     - clk
     - west
     - a header is present in this cycle
   * - ``hdr_handle``
     - in
     - 16
     - clk
     - west
     - packet handle, returned unchanged
   * - ``hdr_data``
     - in
     - 512
     - clk
     - west
     - first 64 bytes of the packet from the outer IPv4 header on
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - a result is present in this cycle
   * - ``res_handle``
     - out
     - 16
     - clk
     - east
     - the header's handle
   * - ``res_blade``
     - out
     - 8
     - clk
     - east
     - processing blade, 0 to 255
   * - ``res_hit``
     - out
     - 1
     - clk
     - east
     - the blade came from a learned table entry
   * - ``res_error``
     - out
     - 1
     - clk
     - east
     - the packet is an exception (not a parsable G-PDU)
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - north
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 16
     - hclk
     - north
     - byte address within the block
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - north
     - transfer type; NONSEQ and SEQ start a transfer
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - north
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - north
     - transfer size; only 3'b010 (word) is accepted
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - north
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - north
     - bus ready from the interconnect
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - north
     - slave ready
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - north
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - north
     - read data
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 
     - south
     - static; bypasses the reset synchronizers for test
   * - ``scan_in``
     - in
     - 21
     - 
     - south
     - chain inputs: bits 0 to 15 the slices (four each, slice 0 first),
       16 to 19 the top on ``clk``, 20 the top on ``hclk``
   * - ``scan_out``
     - out
     - 21
     - 
     - south
     - chain outputs, numbered as ``scan_in``

Header parsing
--------------

Let U = 4 x IHL, G = U + 8 and I the offset of the inner header. A header is a
G-PDU when all of these hold, and otherwise it is an exception:

- byte 0 high nibble is 4 and IHL (byte 0 low nibble) is 5, 6 or 7,
- byte 9 (protocol) is 17,
- the MF flag (byte 6 bit 5) is 0 and the fragment offset (13 bits from byte 6
  bit 4) is 0,
- the UDP destination port (bytes U+2, U+3) is 2152,
- GTP-U flags (byte G) have version 1 (bits 7 to 5) and PT 1 (bit 4),
- the message type (byte G+1) is 0xFF,
- the inner version nibble (byte I high nibble) is 4 or 6,
- I is at most 48, so that the inner source prefix lies within byte 63.

The header checksum, lengths and UDP source port are not checked.

The inner offset I follows the GTP-U flags E (bit 2), S (bit 1) and PN (bit 0):

- none set: I = G + 8,
- any set: the optional field takes bytes G+8 to G+11 and I = G + 12, unless E
  is set and the next extension type (byte G+11) is not zero,
- extension headers: each starts with a length byte n (in units of 4 bytes,
  n = 0 is an exception) and ends with its next extension type byte, at
  offset + 4n − 1. At most two extension headers are accepted. A third (a
  nonzero next type after the second) is an exception.

I is always a multiple of 4 and, when the header is accepted, one of 36, 40, 44
or 48.

The key is 96 bits:

- ``key[95:64]`` is the TEID (bytes G+4 to G+7),
- ``key[63:0]`` is the UE prefix: for inner IPv4 the source address (bytes
  I+12 to I+15) followed by 32 zero bits, for inner IPv6 the upper 64 bits of
  the source address (bytes I+8 to I+15).

An exception's key is 32 zero bits, then the outer source address (bytes 12 to
15), then the outer destination address (bytes 16 to 19).

Hashes
------

Both hashes run over the 12 key bytes, ``key[95:88]`` first, as the standard
reflected CRCs with initial value and final XOR of 0xFFFFFFFF:

- ``h0`` is CRC-32C (polynomial 0x1EDC6F41),
- ``h1`` is CRC-32 (polynomial 0x04C11DB7, as zlib's ``crc32``).

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - slice
     - ``h0[31:30]``
   * - bucket0 (way 0)
     - ``h0[8:0]``
   * - bucket1 (way 1)
     - ``h1[8:0]``
   * - map index
     - ``h1[31:20]``

Bit 0 of a bucket selects the bank and bits 8 to 1 the row. An exception uses
only its map index.

Results
-------

Every header sampled with ``hdr_valid`` high while STATUS.ready is 1 gives
exactly one result 11 cycles later: it is sampled at edge 0 and ``res_*`` show
it after edge 11. Headers sampled while the core is in reset or clearing give
no result. ``res_handle`` is the header's handle. When ``res_valid`` is 0 the
other ``res_*`` outputs are 0.

Let *cur* and *prev* be the current and previous maps' blades at the packet's
map index, with the role pointers that the packet saw at edge 5.

.. list-table::
   :header-rows: 1

   * - case
     - ``res_blade``
     - ``res_hit``
     - ``res_error``
     - table
   * - exception
     - cur
     - 0
     - 1
     - not read, not written
   * - a valid entry with good check bits holds the key
     - the entry's blade
     - 1
     - 0
     - the entry is marked used
   * - miss, cur equals prev
     - cur
     - 0
     - 0
     - nothing learned
   * - miss, cur differs from prev
     - prev
     - 0
     - 0
     - an entry (key, prev) is learned into the stash, or dropped and
       counted when the stash is full

The entry is searched in both ways, in every engine register that holds an
entry, in the learn of the previous cycle and in the stash. Where the key is
found in several places the first in this order wins: way 0, way 1, engine
registers, last learn, stash from the oldest slot. A lookup issued one cycle
after a learn sees the learned entry, so one session never learns twice while
its entry is held.

The testbench accepts either the learned blade or the blade that the maps give
in exactly two cases: a packet whose learn, or an earlier learn of the same key,
was dropped, and a packet whose lookup loaded its read data (edge 7) at most two
cycles before the aging clear of that row.

Maps and roles
--------------

Three map SRAMs (0, 1, 2) play the roles current, previous and next, kept as
three role pointers. Next never equals current or previous. Current may equal
previous. After ``rst_n`` the roles are current 0, previous 0, next 1.

- SWAP: current takes the old next, previous takes the old current, next takes
  the SRAM that is neither.
- RETIRE: previous takes current. When they are already equal nothing changes.
- A command writing both performs SWAP, then RETIRE.

A role change takes effect between two packets at edge 5, so each packet reads
one consistent pair. The AHB window writes and reads only the next map.

Map entry *e* (12 bits) is byte ``e[3:0]`` of row ``e[11:4]``, in bits
``8*e[3:0]+7 : 8*e[3:0]``.

Table entry
-----------

One 128-bit SRAM row holds one entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - key
   * - 103:96
     - blade
   * - 104
     - valid
   * - 106:105
     - age
   * - 119:107
     - reserved, zero
   * - 127:120
     - check

The row address is A = {way, bank, row[7:0]} (A[9] is the way). Check bit *i*
is the even parity of data bits *j* (0 to 119) with *j* mod 8 = *i* and of
address bits A[*k*] with *k* mod 8 = *i*. An entry whose check bits differ
reads as a miss on lookup, is counted as a check error, is left unchanged by
aging, and counts as free to an insert. A cleared row holds zeros with the
check bits of its address.

AHB registers
-------------

Only word transfers (HSIZE = 2) at word-aligned addresses are accepted. Another
size, or an address not in this table, gets an ERROR response. A write to a
read-only register is ignored with OKAY. Bits not listed read 0, and writes to
them are ignored. Registers on ``clk`` are reached by one handshake across the
clock domains, with wait states until it completes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - hclk
     - 0x434C4201
     - identification
   * - 0x0004
     - STATUS
     - RO
     - hclk
     - 0
     - bit 0 ready: the core is out of reset and clearing is done
   * - 0x0008
     - SCRATCH
     - RW
     - hclk
     - 0
     - 32 bits for software
   * - 0x0010
     - COMMAND
     - WO
     - clk
     - 
     - bit 0 SWAP, bit 1 RETIRE; reads return 0
   * - 0x0014
     - ROLES
     - RO
     - clk
     - 0x10
     - [1:0] current, [3:2] previous, [5:4] next
   * - 0x0018
     - AGING
     - RW
     - clk
     - 0x00010020
     - bit 0 enable, [5:4] age limit, [31:16] interval in cycles
   * - 0x001C
     - INJECT
     - RW
     - clk
     - 0
     - bit 0 arm check error injection
   * - 0x0100 + 0x20 s + 4 k
     - COUNT
     - RO
     - clk
     - 0
     - slice s (0 to 3); k: 0 hits, 1 misses, 2 learns, 3 drops, 4 check
       errors; 32-bit wrapping
   * - 0x1000 to 0x1FFC
     - MAP
     - RW
     - clk
     - 0
     - word w holds next-map entries 4w to 4w+3, entry 4w+i in bits
       [8i+7:8i]

AGING and INJECT live only in the core domain. ``rst_n`` returns them to their
reset values. ``hresetn`` alone returns only ID, STATUS and SCRATCH and the AHB
state machine, and leaves the maps, the table and traffic running.

A MAP write is a read-modify-write of the next map's row in the core domain.

Aging
-----

A learned entry starts with age 0 and its used bit clear. When AGING.enable is
1, each slice visits its 1,024 table rows in turn. A visit starts once
*interval* cycles have passed since the previous one started (an interval of 0
acts as 1) and the insert engine is free. A visit occupies the engine for 5
cycles on an empty row and 6 on a valid one, more when lookups hold its banks,
and visits and inserts take turns while both wait. A sweep therefore takes
about 1,024 x max(*interval*, 6) cycles. Each row has a used bit, set by every
hit on its entry and moved with the entry. At a visit of a valid entry with
good check bits:

- if used is set, used is cleared and the age is written as 0,
- otherwise the age is incremented, and when the new age reaches the limit the
  entry is cleared instead. A limit of 0 acts as 1.

The used bit is sampled again when the clearing write is made, so a hit whose
read data was loaded three or more cycles before the clearing write keeps the
entry.

Check error injection
---------------------

While INJECT.arm is 1, each slice inverts check bit 0 of the first entry that
an insert writes into a table row after arm rose. Aging writes are never
inverted. Writing arm to 0 rearms it for the next rise.

AHB behaviour
-------------

``ahb_hreadyout`` is high except in wait states and in the first cycle of an
ERROR response. The interconnect drives ``ahb_hready`` from the slave that owns
the data phase.

- An access to a core register waits until the core acknowledges it. If the
  synchronized core ready bit falls while it waits, the access ends with a
  two-cycle ERROR response and the request is withdrawn.
- While the core is in reset or clearing, an access to a core register gets an
  ERROR response at once. ID, STATUS and SCRATCH always answer, without wait
  states.
- The core accepts a request only after it has seen the request low since it
  became ready, so no request from before a core reset is carried out after it.

An access to a core register has at most 11 wait states at the rated clocks
(``clk`` 0.840 ns, ``hclk`` 2.5 ns). The worst case is a MAP access right
behind another core access, with the first sample missed at each of the four
synchronizer crossings, and each step below takes its longest time. A0 is the
``hclk`` edge that samples the address phase, and times count from A0.

.. list-table::
   :header-rows: 1

   * - step
     - done by
   * - the previous access drops its request
     - A−1
   * - the core sees the request low (3 ``clk`` cycles) and drops its
       acknowledge (1 cycle)
     - 0.86 ns
   * - the slave sees the acknowledge low (A1 missed, A2, A3) and raises the
       request
     - A4, 10.0 ns
   * - the core sees the request (3 cycles) and accepts it (1 cycle)
     - 13.36 ns
   * - the MAP access is done and the acknowledge rises (7 cycles)
     - 19.24 ns
   * - the slave sees the acknowledge (A8 missed, A9, A10) and raises
       ``ahb_hreadyout``
     - A11

The transfer completes at A12. For a MAP write after an idle bus the request
rises at A2, and the bound is 9. Other core registers acknowledge 3 cycles
after accepting the request and COUNT reads 3 to 5 cycles (5 while a counter
carry is pending), so they stay within the same bound.

The AHB side takes ``hresetn`` through two ``hclk`` flip-flops and is in reset
from the third ``hclk`` edge that samples it low. With ``hresetn`` released
between edges E0 and E1, the synchronized reset rises after E2. In reset:

- ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, so an IDLE transfer gets
  a zero-wait OKAY.
- An address phase sampled in reset, at E2 or earlier, is refused with the
  two-cycle ERROR (``ahb_hreadyout`` low with ERROR, then high with ERROR) and
  has no effect.
- A transfer whose wait states are cut short by the reset also ends with the
  two-cycle ERROR, and its request is withdrawn.

The first address phase carried out after ``hresetn`` is one sampled at E3 or
later. On reset entry ``ahb_hreadyout`` is high from the third edge that
samples ``hresetn`` low, or from the fourth when that edge starts an ERROR.

Ordering rules
--------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - learn at edge 9, lookup of the same key one cycle later
     - the lookup hits the learned entry through the bypass
   * - insert engine write of row Y, lookup that read Y before the write
     - the lookup finds the entry in an engine register, which holds it for
       two cycles after the write
   * - aging clear of row Y, lookup whose read data from Y was loaded (edge 7)
       at most two cycles before it
     - The lookup may hit or miss, and the entry may be cleared after a hit.
       Both are accepted.
   * - MAP write and SWAP
     - carried out in AHB order; a MAP write after SWAP lands in the new next map
   * - SWAP or RETIRE and lookups
     - packets sampled at edge 5 before the change use the old roles, later
       ones the new roles
   * - ``rst_n`` during an AHB core access
     - the access ends with ERROR; nothing is carried out after the reset
   * - ``hresetn`` during traffic
     - results continue unchanged
   * - ``hresetn`` during a core access
     - An access still waiting when the AHB side enters reset ends with the
       two-cycle ERROR. A request that the core has already taken is carried
       out, one that it has not taken is not, and software finds out by
       reading back.
   * - first access after ``hresetn``, released between ``hclk`` edges E0
       and E1
     - An address phase at E2 or earlier is refused with the two-cycle ERROR
       and has no effect. One at E3 or later is carried out.
   * - first header after ``rst_n``
     - headers give results only once STATUS.ready is 1

Reset lengths
-------------

``rst_n`` must be held low for at least 8 ``clk`` cycles. ``hresetn`` must be
held low for at least 6 ``hclk`` cycles. Clearing takes 256 ``clk`` cycles
after the core leaves reset.

After ``hresetn`` rises, software waits at least three ``hclk`` edges, or polls
until an access gives OKAY, before its first transfer.

Bring-up
--------

1. Release both resets and wait for STATUS.ready.
2. Write AGING with enable set, with a limit and interval that keep an entry
   longer than a session may be idle.
3. Write the next map through MAP.
4. Write COMMAND.SWAP, then COMMAND.RETIRE.

A weight change goes as follows:

1. Write the next map, then COMMAND.SWAP.
2. Write COMMAND.RETIRE once every session that must keep its blade has sent a
   packet since the SWAP.

From the RETIRE on, a session without a table entry gets its current blade.
That is the case for a session that has sent no packet since the SWAP and had
no entry before it, and for one whose learns were dropped (COUNT k = 3).

Table slice ports
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - registered synchronous reset from the top, active low. The slice is in
       reset from the second edge that samples it low.
   * - ``req_valid``
     - in
     - 1
     - west
     - lookup request, registered by the slice at edge 5
   * - ``req_key``
     - in
     - 96
     - west
     - key
   * - ``req_bucket0``
     - in
     - 9
     - west
     - way 0 bucket
   * - ``req_bucket1``
     - in
     - 9
     - west
     - way 1 bucket
   * - ``map_cur_blade``
     - in
     - 8
     - west
     - current blade for the request of three cycles earlier, registered at edge 8
   * - ``map_prev_blade``
     - in
     - 8
     - west
     - previous blade, likewise
   * - ``cfg_aging_en``
     - in
     - 1
     - west
     - AGING.enable
   * - ``cfg_age_limit``
     - in
     - 2
     - west
     - AGING age limit
   * - ``cfg_aging_interval``
     - in
     - 16
     - west
     - AGING interval
   * - ``cfg_inject``
     - in
     - 1
     - west
     - INJECT.arm
   * - ``rsp_valid``
     - out
     - 1
     - east
     - response, from the register loaded at edge 9
   * - ``rsp_blade``
     - out
     - 8
     - east
     - blade
   * - ``rsp_hit``
     - out
     - 1
     - east
     - hit
   * - ``rsp_ready``
     - out
     - 1
     - east
     - the slice has cleared its table after reset
   * - ``evt_hit``
     - out
     - 1
     - east
     - one hit
   * - ``evt_miss``
     - out
     - 1
     - east
     - one miss
   * - ``evt_learn``
     - out
     - 1
     - east
     - one learn entered the stash
   * - ``evt_drop``
     - out
     - 1
     - east
     - one learn dropped with the stash full
   * - ``evt_check_error``
     - out
     - 2
     - east
     - number of rows read with failing check bits (0 to 3)
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 4
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - chain outputs

All slice outputs come straight from registers. ``map_*`` and ``cfg_*`` go to
all four slices; only the slice that took the request three cycles earlier uses
``map_*``.
