DAVOS-L1D plan
==============

DAVOS-L1D is the 32 KB, eight-way, non-blocking L1 data cache of the application core, built in ASAP7 for 850 MHz.
It has two levels. The way partition ``l1d_way`` holds the memories of one way and is hardened once and placed eight
times. The top level ``l1d_cache`` holds the port logic, way select, the MSHR directory and miss engine, pseudo-LRU
state, the refill and writeback buffers and the AHB-Lite bridge. What is seen at the ports and registers is given in
the interface specification, which this plan does not repeat.

Design
------

Organization
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Parameter
     - Value
   * - ways (``WAYS``)
     - 8, kept after the first synthesis (see Size)
   * - sets, line, word
     - 64 sets, 64 B lines, eight 64-bit words a line
   * - indexing
     - virtual index (page offset ``idx[11:0]``), physical tag of 36 bits, line address of 42 bits
   * - states
     - MOESI, 3 bits, held in the probe tag copy only
   * - data ECC
     - SEC-DED (72,64), Hsiao code, 8 check bits a word
   * - tag ECC
     - SEC-DED, 7 check bits over 39 bits, corrected before the compare. A way reports only corrected or
       uncorrectable, so the log records syndrome 0 for a tag error.
   * - MSHRs
     - 16, each with line address, kind, set and way
   * - replacement
     - pseudo-LRU, a tree of 7 bits a set

Memories of a way
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Macro
     - Count
     - Use
   * - ``fakeram7_128x64``
     - 4
     - Data banks. Bank ``b`` holds words ``b`` and ``b+4`` of every line at address ``{set, word[2]}``.
   * - ``fakeram7_64x21``
     - 4
     - Check bytes of bank ``b`` at address ``set``. Bits 7:0 hold word ``b``, bits 15:8 word ``b+4``, and bits
       20:16 are written 0.
   * - ``fakeram7_64x28``
     - 6
     - Three tag copies, one for each load port and one for the probe port, each two macros wide. The load copies
       hold ``{tag, valid, check}``, the probe copy ``{tag, state, check}``.

The macros have no bit mask, so a check entry is always written whole. A refill keeps beat 0's check bytes in the way
and writes each entry once with beat 1, and every store commit reads and rewrites its check entry. A refill writes
all three tag copies. A change of state alone (E to M by a store) writes only the probe copy, which is therefore the
only copy that knows dirtiness and write permission.

SRAM contents are not reset. After the core reset, a sweep of 64 cycles writes every tag entry of every copy as
invalid with correct check bits, in all ways at once, while the way-disable mask is fetched from the fabric domain.

Pipelines
~~~~~~~~~

Cycles are counted from ``s0``, in which the index is at the pins. Every input is registered at the edge where it
enters and every output leaves from a flop. Ready outputs come from registered state only, because an input that
arrives 470 ps into the cycle cannot reach an output due 590 ps before the next edge.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Loads and probes
   * - s0
     - Valid and index at the west pins, registered there.
   * - s1
     - Index broadcast to all ways. Each way arbitrates its banks and reads the port's tag copy, the data bank and the
       check macro. Physical tag and first kill at the pins.
   * - s2
     - In each way, tag correction and compare, word and check byte selected, hit, valid, state and gated data
       registered at the way's outputs. The MSHR directory compares the line addresses with its 16 entries. Second
       kill at the pins.
   * - s3
     - Way outputs OR-reduced along the channel. Hit and valid vectors reach the MSHR directory in the west column,
       which answers, merges or allocates in this cycle.
   * - s4
     - SEC-DED correction of the selected word and load response registered. Probe response at the pins. The victim
       of a new MSHR is chosen, and its way is reserved from here on.
   * - s5
     - Load response at the pins.

A spare cycle stays in each round trip, for a station flop where flat timing after placement needs one. A station on
the load return would make the load latency 6, the requirements' limit, and the interface specification would change
with it. The tag compare (s2), the MSHR allocation (s3) and the victim choice (s4) are in different cycles, and an
allocation and its victim are bypassed to the requests behind them until the directory's compares hold them.

Store commits
~~~~~~~~~~~~~

Store commits share the probe tag copy. An accepted store waits in a two-entry queue, and stores leave it in order.
The store at the head is issued when the slot scheduler gives it the probe copy, and its bank in every way, two cycles
later. From its issue cycle ``i``, which is its acceptance cycle at the earliest, a store runs a fixed pipeline:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - ``i+2``
     - Probe copy, check entry and word read in every way.
   * - ``i+3``
     - Tags compared in the ways. The reservations of the store's set are taken.
   * - ``i+4``
     - Way outputs OR-reduced and registered.
   * - ``i+5``
     - Write permission (E or M) and reservation of the hit way decided, old word checked.
   * - ``i+6``
     - Forwarding, check of a forwarded word against its check byte, merge and encoding. A replay decided here also
       dooms every younger store.
   * - ``i+7``
     - Write held. The E to M slot is given back if the line is not in E.
   * - ``i+8``
     - Word and check entry written to the hit way. Response at the pins.
   * - ``i+9``
     - State M written to the probe copy, for a line that was in E.

A store is therefore written, and answered, six cycles after its read and at least eight cycles after its
acceptance. ``pr_ready`` drops in the cycle before each of the store's uses of the probe copy. Each store forwards
its merged word and check entry to younger stores of the same set, bank and way that read before it wrote. A replayed
store replays every younger store accepted up to the cycle in which its response is at the pins.

The reservations are taken in the cycle after the read, and a store whose hit way is reserved then is replayed. A
refill tag write in that cycle has already replaced the line that the read found, but the way is still reserved in
that cycle, so the store cannot write the new line. A reservation made later belongs to an MSHR whose eviction can be
granted no earlier than four cycles after its allocation, and an eviction waits for every store that has passed its
reservation check and will still write the eviction's set and way (stores in cycles ``i+5`` to ``i+8``). Such a store
writes the line before the eviction reads it, and its data leaves with the victim.

The slot scheduler hands out the probe copy two cycles ahead, in the order refill tag write, eviction read, store
read, and a probe takes the slot when nothing else has it. A store read also needs its bank free in every way, so it
waits for refill writes and victim reads booked in any way, and for an older store's write to the same bank. Loads and
probes never delay a store. A store that has waited three cycles at the head goes ahead of every new refill write,
victim read, refill tag write and eviction. From then on only slots already given away can hold it: the second cycle
of a refill write or victim read booked in the cycle before, and the bank writes and E to M writes of older stores,
which fall six and seven cycles after their issue. Those end by the store's eighth cycle at the head, so a store is
issued at most seven cycles after it reaches the head. It reaches the head in its acceptance cycle, or, behind an
older queued store, in the cycle after that store is issued, which is at most eight cycles after acceptance. The
response is then at the pins at most 8 + 7 + 8 = 23 cycles after acceptance, within the store response bound of 24.
In turn, a waiting store can delay refill writes, victim reads and refill tag writes by a few cycles.

Misses, evictions and refills
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An MSHR is allocated in s3, and its victim is chosen in s4 from the valid vector and eligible ways registered in s3
and the pseudo-LRU state. The choice skips disabled ways, ways reserved by another MSHR, ways with an outstanding
upgrade and ways refilled within the last 16 cycles. The victim way is then reserved until the new tag is written, and
a lookup or store that hits it is replayed. An upgrade records the line's own way and reserves nothing.

The directory sends each new entry to the east column in the cycle after s4, where the miss engine registers it and
keeps its own copy for the L2 request, the eviction and the refill. The message has 54 bits:

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Field
     - Width
     - Meaning
   * - ``alloc_valid``
     - 1
     - New entry in this cycle.
   * - ``alloc_id``
     - 4
     - MSHR index, also the L2 request id.
   * - ``alloc_line``
     - 42
     - Line address.
   * - ``alloc_unique``
     - 1
     - Unique request (probe miss or upgrade), else shared (load miss).
   * - ``alloc_upgrade``
     - 1
     - Upgrade of a line present in S or O, in ``alloc_way``.
   * - ``alloc_held_dirty``
     - 1
     - Upgrade of a line held in O. The refill drops its data and writes state M.
   * - ``alloc_way``
     - 3
     - Victim way, or the upgrade's own way.
   * - ``alloc_victim_valid``
     - 1
     - The victim way was valid in the allocating lookup's tag copy. 0 for an upgrade.

An eviction runs only for a valid victim. The miss engine queues an eviction only for an entry with
``alloc_victim_valid`` high and marks every other entry evicted when it arrives, so a miss into an invalid way takes
no writeback line and no probe-copy slot, and its refill never waits behind writeback credits. An eviction reserves a
line of the two-line writeback buffer, waits while a store that has passed its reservation check will still write the
same set and way, reads the probe copy for the victim's tag and state, and reads the two halves of a dirty victim into
the buffer. Beats leave on writeback credits.

Refill beats enter the six-beat refill buffer. A line is written once both its beats are in the buffer and its
MSHR's eviction is done. For a line whose beat 1 is at the pins in cycle ``p``, the steps are:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Step
     - Earliest cycle
     - Action
   * - beat 1
     - ``p``
     - Beat at the east pins, registered into the buffer. Beat 0 came in an earlier cycle.
   * - grant
     - ``p+1``
     - The slot scheduler grants W0 and W1.
   * - encode
     - ``p+2``
     - Beat 0 read from the buffer and its check bytes encoded.
   * - W0
     - ``p+3``
     - Beat 0 written to the four banks of the way, its check bytes held in the way. A credit pulse is at the pins.
   * - W1
     - ``p+4``
     - Beat 1 written to the four banks and the four check macros. A credit pulse is at the pins.
   * - W2
     - ``p+5``
     - Tag and granted state written to all three tag copies. The retire window begins.
   * - retire
     - ``p+8``
     - Every lookup that read the tags before W2 has passed s3, and the MSHR is freed.
   * - wake-up
     - ``p+9``
     - ``ld_wake_valid`` at the pins.

With beats back to back, each credit pulse is at the pins four cycles after its own beat, and L2 can use it in the
next cycle, so a credit is back in use five cycles after it was spent. With six credits, L2 can send a beat every
cycle, so a line refills in two cycles with one cycle to spare for a station on the refill bus. A store waiting for
its read slot, a store write to the line's way and a victim read booked in that way can each hold W0 back by a cycle
or more, so the interface's credit bound is given without them.

For an upgrade of a line held in S, the refill data is written over the line. A line held in O keeps its own dirty
data, the beats are dropped as they leave the buffer, and the line ends in M. A request for a line still in the
writeback buffer is held until the line's last beat has left.

A tag entry with an uncorrectable error may name any line in any state, so a lookup that trusted the rest of the set
could install a second copy of a dirty line from stale L2 data. Every lookup therefore takes the uncorrectable flags of
all ways of its set (``lk0_tag_err``, ``lk1_tag_err`` and ``pc_tag_err``, registered in s2 beside the hit vectors).
Any flag set turns the lookup into an error response: a load answers hit with error, a probe answers
``pr_resp_error``, and a store is answered with replay and error and dooms its younger stores as a replay does. No MSHR
is allocated or merged into. An eviction whose probe-copy read of the victim is uncorrectable writes nothing back,
releases its writeback line and counts the victim as lost in ``ECC_STATUS[3]``.

The flags arrive in s3 with the hit vectors and from flops of the same kind, so they cannot be registered any earlier
without a change to the way. In the directory they join the OR trees of the hit and busy vectors that already gate
each allocation, one more input per way in trees that are built from registered terms first, and the probe's
upgrade term takes one more input in its last AND. The allocation decision in s3 is the requirements' known worst
path, so the next flat timing run must be read for this path before the change is taken as free.
Hazards settled
~~~~~~~~~~~~~~~

The interface specification settles each hazard below, and the protocol models check them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hazard
     - Rule
   * - A load reads a line while it is evicted or overwritten.
     - The victim way is reserved from allocation until the new tag is written, and hits on it are replayed.
   * - A miss on a line whose refill has just written its tag.
     - A miss that matches an MSHR in its retire window is replayed. The MSHR retires only after every lookup that
       read the tags before its tag write has passed s3.
   * - A re-request overtakes its own writeback.
     - Lookups of a line in the writeback buffer are replayed, and its request waits for the last beat. L2 handles
       both channels in order.
   * - An upgrade places the line in a second way or overwrites dirty data.
     - An upgrade keeps its own way, is never a victim, writes data only over S, and ends in M from O.
   * - Refills into one set with too few eligible ways.
     - The victim is chosen at allocation, and a miss without an eligible way is replayed.
   * - A store's line is reserved between its tag check and its write.
     - A store takes the reservations in the cycle after its tag read and is replayed if its way is reserved then.
       An eviction waits for every store past that check that will write its set and way.
   * - Stores back to back to one word or check entry.
     - Stores run in order with forwarding.
   * - A replayed store is overtaken by a younger one.
     - Every younger store accepted until the replay is seen is replayed too.
   * - A replayed store has nothing requesting its line.
     - The core probes the line until hit, and a probe never merges into a shared request.
   * - A load after an accepted store to the same word.
     - The load is replayed until the store has written.
   * - Way disable changes while lines are in flight.
     - The mask affects victim choice only, and allocations already made keep their way.
   * - A core reset alone with transfers outstanding on the L2 channels.
     - ``l2_link_up`` falls, and both sides restart from their reset credits.
   * - A lookup reads an uncorrectable tag in some way of its set.
     - The lookup answers error and allocates nothing. A victim whose tag is uncorrectable is not written back and is
       counted as lost.

Size
----

The requirements estimate 21,000 cells for a way and 16,000 for the top, 184,000 in all with eight ways. The way
synthesizes to 5,586 cells (5,572 standard cells and 14 macros), of which 617 are flops and 6 clock gates (run
way-place-1). That is about a quarter of the requirements' estimate and below the plan's own estimate of 8,000 to
10,000 cells. After scan insertion, port buffers and repair, the placed way holds 7,334 cells besides 818 taps. A
first Yosys count of the top's core-domain logic, with the way as a black box, gives 36,716 ASAP7 cells (9,472 flops,
45 clock gates), against the requirements' 16,000 and the plan's estimate of 22,000 to 28,000.

``WAYS`` stays at 8, the number within 6 to 8 that comes nearest the requirements' total. With the fabric domain and
scan, the synthesized design has 5,647 cells a way and 48,352 at the top, about 8 x 5,647 + 48,352 = 93,500 cells
against the requirements' 184,000, and nothing is padded or cut to close the gap. The specification's planned counts,
which bound each synthesized netlist, follow the measured sizes at about twice each: 11,300 cells for the way and
97,000 for the top.

Floorplan
---------

Way partition
~~~~~~~~~~~~~

Every fakeram has all its pins on its left edge on M4. The macro area of one way is:

.. list-table::
   :header-rows: 1
   :widths: 24 22 10 14 14 16

   * - Macro
     - Size (um)
     - Count
     - Area (um²)
     - Total (um²)
     - Pin edge (um)
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 4
     - 361.2
     - 1,444.6
     - 21.60
   * - ``fakeram7_64x21``
     - 5.51 x 11.20
     - 4
     - 61.7
     - 246.8
     - 11.20
   * - ``fakeram7_64x28``
     - 14.63 x 6.00
     - 6
     - 87.8
     - 526.7
     - 6.00
   * - all
     -
     - 14
     -
     - 2,218.1
     -

The macros stand in two columns along the way's west and east edges, with their pins toward the middle, so the west
column is mirrored (MY). From south to north, each column holds two data banks, their two check macros and a stack of
three tag macros against the north edge, which faces the channel. Data bank ``b`` and check macro ``b`` stand in the
same column. A column is 2 x 21.6 + 2 x 11.2 + 3 x 6.0 = 83.6 um of macro. With gaps of 0.576 um and each macro
snapped to the M4 pitch, it needs 88.02 um, which sets the core's height. A soft blockage in front of each macro's pin
edge keeps room for the hold buffers that the fakeram inputs need.

The width follows from the area at the specification's utilization of 54%, counted over macros and cells. The
synthesized cells, with every flop counted as a scan flop, take 699 um², so the core is (2,218 + 699) / 0.54 / 88.02
= 61.4 um wide, which rounds up to 61.452 um. The core is 61.452 x 88.020 um and the outline, with a 1.08 um margin,
63.612 x 90.180 um. After placement the utilization is 56.0% (run way-place-1).

Every one of the way's 1,179 pins is on the north edge. The pins are ordered along the edge by bus, with the lookup
and store buses toward the west, the tag-write, refill and victim buses toward the east, and clock, reset and scan
between them. Macros block M1 to M4, and M5 passes over them. Pins on every second track of M5 and M3 are too few for
the 61 um edge, so the pins take every M5 track, also over the tag stacks as far as the check macros below them, and
every second M3 track between the tag stacks, where the macros leave M3 free. That gives 1,272 slots for the 1,179
pins, with the clock on an M5 slot.

The design review assumed a pin edge of 84 to 90 um. Because the way came out at a quarter of its estimated size, the
edge is 61 um, and global routing of the placed way overflows by 1,295 (1,040 of it on M3) in the top 20 um of the
way, where about 1,000 nets from the pins must spread past the macro columns. Probes at lower utilization gave an
overflow of 193 at 48% (69 um wide) and none at 42% (79 um wide). The way does not route at 54% yet. This is open
(finding R25 of the design review), and the next step is named in the run record of way-place-1.

Top level
~~~~~~~~~

The eight ways form a 4 x 2 array. The lower row is placed R0 and the upper row MX, so every way's pins and clock pin
face the horizontal channel between the rows. Ways in one row are about 5.5 um apart once snapped to the site grid,
and those plain channels carry no logic. The specification bounds the outline at 102,000 um² at about 2:1, which the
sizes below derive.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Region
     - Size (um)
     - Contents
   * - west logic column
     - 83.4 wide, full height
     - Port registers, slot scheduler, store queue and merge, ECC correction, load and probe responses, the MSHR
       directory (line addresses, merge compare and allocation, victim choice and pseudo-LRU, probe answers,
       retire and wake-up), beside the load-store unit pins, and under its north end the AHB-Lite bridge, the
       fabric-domain registers and the reset synchronizers, beside their pins.
   * - way array
     - 4 x 63.3 + 3 x 5.5
     - Eight ways in two rows.
   * - channel
     - 41.0 high
     - OR-reduction stations of load returns, probe results and victims, one a column of ways, drivers of the
       lookup, store, refill and tag-write buses, the clock trunks, and as much of the columns' logic as the
       placer draws in.
   * - east logic column
     - 84.0 wide, full height
     - Miss engine with its copy of each MSHR entry (L2 requests, evictions, tag writes and the sweep), L2
       interface, refill buffer and its encoders, victim check and writeback buffer.
   * - north strip
     - 4.32 high
     - Rows beyond the ways' halo under the north pins, for the clock's entry buffer and the port buffers.
   * - margin
     - 2.16 on each side
     - Power grid edge.

The MSHR directory sits in the west column, next to the port registers, because the probe's answer must leave a
west flop in s4 and the directory decides it in s3 from the way outputs. With the directory in the east, that
decision would cross the block twice in one cycle. The east column keeps each entry's copy for L2 requests, evictions
and refills.

The row of ways is about 4 x 63.3 + 3 x 5.5 = 270 um wide and the two rows are 2 x 90.18 = 180.36 um high. The
synthesized top held 48,352 cells with 7,690 um² of cell area after placement in run top-route-4, split about evenly
between the west column's units (directory 2,115 um², store unit 1,016 um², ports, responses and scheduler 287 um²)
and the east column's (refill buffer 1,121 um², writeback buffer 1,081 um², miss engine 869 um²), with 281 um² of
OR-reduction stations. With the hold and repair buffers, the cells came to about 9,500 um². In that run the placer
put 5,735 um² of them in the 86.4 um channel and the rest in the columns, and the columns' outer parts held only
port wires. The area therefore follows from the channel's routing, not from the cells. About 4,700 way pins on
each side of the channel turn into buses that run along it on M4 and M6, and over the ways on M6.

The outline is set from the top down. Channels of 38.88 um at 2:1 (449.28 x 224.64 um) and 45.36 um at 1.91:1
(441.07 x 231.12 um) were placed, given a clock tree and routed globally (probes top-fp-1 and top-fp-2). The outline
is 441.07 x 231.12 um (101,940 um², 1.91:1), the largest on the 2.16 um row grid within the specification's bound at
that height. Its core height of 226.80 um takes the two rows of ways, a channel of 41.04 um and a north strip of
4.32 um. The columns take what the row of ways leaves of the 436.75 um core width, 83.4 um on the west and 84.0 um on
the east, since the two columns' cells are about equal. The top's cells then fill about a fifth of the area outside
the ways.

The AHB-Lite, fabric clock and reset pins stand above the west column, and each scan port above its chain's end. The
core clock enters at the middle of the north edge, over the middle plain channel, where the north strip holds its
entry buffer.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 32

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``ld0_``, ``ld1_``, ``ld_wake_``, ``pr_``, ``sc_``
     - 434
     - M4
   * - east
     - ``l2_``
     - 624
     - M4
   * - north
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_``, ``scan_``
     - 172
     - M5, with ``clk`` at the middle of the edge
   * - south
     - none
     -
     -

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Level
     - Signal routing
     - Power
   * - way
     - M2 to M5
     - Rails on M1 and M2, straps on M5 every 4.32 um, which are the way's supply pins. The macros' M4 supply bars
       meet the straps above them.
   * - top
     - M2 to M7, over the ways on M6 and M7 only
     - Straps on M5 to M9 as derived under Power. The M9 straps are the block's supply pins over their whole length.

Long buses
~~~~~~~~~~

The buses run along the channel on M6, and on M4 where no way lies below, and reach the way pins on M5 and M3. Each
way output is gated by its hit or its enable, so the return buses are OR-reduced in the channel. The top routes over
the ways and needs no feedthrough in them. Between the two columns run the directory's new entries and the slot
grants eastward, and the slot requests, the writeback buffer's lines, the victims' error events and the end of the
sweep westward.

.. list-table::
   :header-rows: 1
   :widths: 26 22 22 12 18

   * - Bus
     - Width (bits)
     - Direction
     - Layers
     - Station
   * - load lookup, two ports
     - 2 x 46
     - west to all ways
     - M6
     - none planned
   * - probe-copy lookup
     - 43, and 8 victim selects
     - west to all ways
     - M6
     - none planned
   * - store read request
     - 10
     - west to all ways
     - M6
     - none planned
   * - new MSHR entries, E to M tag writes, slot grants
     - 112
     - west to east
     - M6
     - none planned
   * - slot requests, writeback buffer lines, victim error events, end of the sweep
     - 134
     - east to west
     - M6
     - none planned
   * - load return
     - 2 x 72, and 80 of hit, busy, valid and tag-error vectors
     - ways to west
     - M6
     - spare cycle
   * - probe results
     - 71
     - ways to west and east
     - M6
     - none planned
   * - store read return
     - 80
     - ways to west
     - M6
     - none planned
   * - store write
     - 89, and 8 enables
     - west to ways
     - M6
     - none planned
   * - refill write
     - 295, and 8 enables
     - east to all ways
     - M6
     - spare cycle
   * - victim read
     - 288 back, 7 and 8 enables out
     - ways to east
     - M6
     - spare cycle
   * - tag write
     - 62, and 8 enables
     - east to all ways
     - M6
     - none planned

The bus plan's repeaters, and the worst flat slack of each segment, come from the placed and routed design and are
added under "Figures from runs".

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 14 16 28

   * - Clock (SDC name)
     - Port
     - Mode
     - Period
     - Setup / hold uncertainty
     - Use
   * - ``core_clk``
     - ``clk``
     - func
     - 1.176 ns
     - 35 / 8 ps
     - ways, core ports, L2 channels
   * - ``fabric_clk``
     - ``hclk``
     - func
     - 2.5 ns
     - 75 / 8 ps
     - AHB-Lite registers
   * - scan shift
     - ``clk``, ``hclk``
     - shift
     - 10 ns
     - 35 / 8 ps
     - every scan chain

The two functional clocks are asynchronous to each other. Setup is signed off at SS and hold at SS and FF, with 5%
OCV. Corners are the kit's SS, TT and FF.

The core clock enters at the middle of the north edge. Its root net runs south over the middle plain channel to a
BUFx24 at the middle of the channel, which drives one BUFx16f for each column of ways, with a tap at both ways' clock
pins of the column. The tree builder builds the top's own tree from the same root net and balances its gated branches.
A way's flops and SRAMs sit at the way's own insertion behind its clock pin, so the ways' trunk runs ahead of the
top's flops by that insertion, read from the routed way, and the flops and SRAMs of both levels then arrive together
within the 100 ps skew limit. Inside a way, the SRAM clock pins arrive with the flops. That needs the minimum input
delays of the way's ports to be the top's real minimum arrival, which the port budgets below derive. Clock gates
(``ICGx*_ASAP7_75t_R``) sit on register groups that load under an enable, such as buffer entries, MSHR entries and
response registers, with their test enable on ``scan_en``. A gate's enable is due at its own clock pin, which stands
ahead of the gated flops by the depth of the gated branch, so gates with many loads are split into gates of a few
dozen loads each before the tree is built. The fabric clock enters beside the AHB-Lite pins above the west column and feeds the
bridge, the fabric-domain registers and the synchronizers' first stages, which sit together under those pins. Its
tree comes from the same run of the tree builder as the core clock's, since a run of its own made the second run
fail.

Insertion from the block pin to any flop or SRAM is limited to 590 ps across both levels, with the 5% derate. The
top's flops are budgeted at 560 ps at SS, the limit less 30 ps for routing. The ways' clock pins run ahead of the
top flops' mean by the way's mean insertion from its pin to its flops and SRAMs, so a way's flops and SRAMs fall
within the same window as the top's. The top reaches that with the entry buffer under the clock pin, which drives
the root net in place of the port's driving cell, and with the clock gates clustered in groups of at most eight
within 60 um, whose leaf buffer otherwise drove four gates spread over up to 180 um. The primary threshold voltage
is LVT, with RVT and SLVT allowed, and SLVT stays under 25% of cells.

The routed top then goes through ECO stages (see the section on sign-off); the first
(``flow/l1d_cache/eco_vt.tcl``, ``make top-eco``) only swaps cells between the R, L and SL flavours, which share one outline and one pin layout in the kit's LEF, so that no cell
moves and no wire changes. Its first step balances the clock: a clock buffer or gate whose sinks are all late takes
a faster flavour, one whose sinks are all early a slower one, one cell at a time, and a swap stays only if the
spread of the sinks does not grow. A sink is a top register's clock pin or a way's clock pin, which stands for the
way's SRAMs and flops through its view's minimum and maximum clock tree paths (167.5 and 223.5 ps at SS for
way-route-10) plus 24 ps, since the view takes them with an ideal edge at the pin while flat timing of
top-route-6 read them 21 to 28 ps longer with about 53 ps of slew there. It stops at a spread of 90 ps, and a
slower cell must leave its loads' slew at 65 ps or less at SS. The later steps mend slew, setup and hold by swaps
(see the section on sign-off).

The way has six clock gates, which clock 580 of its 618 flops, and 38 ungated flops. The SRAM clock pins are taken
off the clock net before the tree is built, since the tree builder would put them on a macro tree of their own.
After the tree, each SRAM gets a buffer of its own beside its clock pin, a copy of the nearest leaf buffer of the
ungated register tree and fed from the same net. The tree builder's delay buffers are then taken out, and the
sinks are balanced in groups: the flops of each clock gate, the ungated flops and each SRAM. A group whose mean
arrival lies more than 5 ps before its target gets ``BUFx4f_ASAP7_75t_L`` stages in front of its first cell, one at
a time, beside the driver of the net that the stage takes over, so that the long wires are each driven by a
buffer of their own. The target is the latest flop group's mean arrival, and 10 ps before it for the SRAMs as a
margin for their inputs' hold. The balance is done at SS on placement parasitics with the clock wires estimated on
M4, since the way routes its clock on M4 and M5. Hold at the SRAM inputs is then repaired with the kit's ``HB``
delay cells, after the tree and again after global routing.

The figures below are from the way's sign-off on the routed way of run way-route-10 and, for comparison, of run
way-route-9, read at SS and FF on the sign-off parasitics with propagated clocks. Arrivals are late arrivals from
the way's ``clk`` port, and include the port's ``BUFx2_ASAP7_75t_R`` driving cell and the root wire (50.4 ps at SS
and 24.4 ps at FF in way-route-10, 38.8 ps and 19.3 ps in way-route-9).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - way-route-9
     - way-route-10
   * - flop arrival at SS, min / mean / max (ps)
     - 250.0 / 291.2 / 302.0
     - 272.5 / 281.9 / 300.0
   * - SRAM arrival at SS, min / mean / max (ps)
     - 186.3 / 198.0 / 209.9
     - 248.4 / 258.3 / 268.5
   * - flop arrival at FF, min / mean / max (ps)
     - 145.6 / 167.3 / 176.5
     - 149.1 / 157.6 / 168.1
   * - SRAM arrival at FF, min / mean / max (ps)
     - 109.4 / 116.3 / 123.4
     - 137.4 / 143.2 / 149.8
   * - SRAM lead on the flops' mean, SS / FF (ps)
     - 93.2 / 51.0
     - 23.6 / 14.4
   * - flop spread, SS / FF (ps)
     - 52.0 / 30.9
     - 27.5 / 19.0
   * - largest insertion after the root wire, SS / FF (ps)
     - 263.2 / 157.2
     - 249.6 / 143.7
   * - sign-off setup slack at SS (ps)
     - +12.7
     - +6.4
   * - sign-off hold slack at FF (ps)
     - +10.0
     - +6.6
   * - sign-off clock skew (ps)
     - 44.1
     - 28.3
   * - hold cells (``HB`` and hold buffers)
     - 464
     - 639

Cycle budgets
~~~~~~~~~~~~~

A core cycle leaves 1,176 - 35 = 1,141 ps after setup uncertainty. The SRAM figures come from the typical-only
fakeram view (clock to output 218 ps, setup 50 ps) with the 10% derate of a typical-only view, so every figure through
a macro is an estimate. Flop figures are taken from the kit's SS library at 20 ps clock slew and 3 fF load (clock to
output about 70 ps, setup about 25 ps) with the 5% derate, and are estimates too.

.. list-table::
   :header-rows: 1
   :widths: 10 38 22 30

   * - Stage
     - Path
     - Fixed parts (ps)
     - Left for wires and logic (ps)
   * - s1
     - top flop, lookup broadcast across the block, bank arbitration in the way, SRAM input
     - 74 clock to output, 55 SRAM setup
     - 1,012 (estimate)
   * - s2
     - SRAM output, tag correction and compare, data gating, way output flop
     - 240 SRAM clock to output, 25 setup
     - 876 (estimate)
   * - s3
     - way output flop, OR-reduction along the channel, MSHR merge and allocation in the west column
     - 74 clock to output, 25 setup
     - 1,042 (estimate)

The refill write and the victim read follow the s1 and s3 paths with the east column in place of the west one. The
longest wire of each spans the row of ways, about 270 um, plus the width of the column that it starts or ends in.

Port budgets
~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, so clock insertion cancels. The time left is
for the path between the pin and its port register.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Ports
     - Input delay
     - Output delay
     - Time left inside the block
   * - ``ld*``, ``pr_``
     - 470 ps
     - 590 ps
     - 646 ps from pin to flop (less 25 ps setup), 551 ps from clock to pin (477 ps after clock to output)
   * - ``sc_``
     - 530 ps
     - 590 ps
     - 586 ps from pin to flop, 551 ps from clock to pin
   * - ``l2_``
     - 645 ps
     - 645 ps
     - 471 ps from pin to flop, 496 ps from clock to pin (422 ps after clock to output)
   * - ``ahb_``
     - 1.25 ns
     - 1.25 ns
     - 1,150 ps from pin to flop, 1,175 ps from clock to pin
   * - all, shift mode
     - 2.0 ns
     - 2.0 ns
     - more than 7.9 ns

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.

The way partition's own budgets follow from the stage table. Way inputs come from top flops up to about 400 um away,
so the top keeps 650 ps of the cycle for clock to output and the broadcast, and the way has 491 ps from its pin to
its registers and SRAM pins. Way outputs leave way flops and cross the channel to a register in a top column, so the
top keeps 705 ps, and the way has 436 ps for clock to output and the wire to its north edge. In the way's
constraints, every input therefore has an input delay of 650 ps and every output an output delay of 705 ps.

The physical tags (``lk0_ptag``, ``lk1_ptag`` and ``pc_ptag``) are the exception. In the way they feed the tag
compare, whose hit gates 72 data bits ahead of the s2 registers, and after the clock tree that path missed its 491 ps
by 52 ps at SS (probe way-cts-2). In the top the tag leaves a west column register and only crosses the channel, and
every bus had over 190 ps of slack in the first flat timing at placement. The tags therefore arrive at 550 ps, and
the way has 591 ps for them. Flat timing across both levels is the check of this split.

The way registers its reset at the pin, so the reset's fan-out to every flop of the way has a cycle of its own. Without
that register the path from the top's reset synchronizer through both levels' reset trees missed by 356 ps at the top
(run top-route-1), and in the way alone by 46 ps after global routing (run way-route-3). A way therefore enters and
leaves reset one cycle after the top, which changes nothing at the ports, since the tag sweep writes the SRAMs
straight from the top and every port holds ready low until it is over.

Every way input is driven by a top flop across the channel, so the earliest change at a way pin comes one clock to
output and one wire after the top flop's clock edge. The way's hold budget is taken from that arrival at FF, less
the skew that the two levels keep between the top's flops and the way's flops.

The arrival was measured on the routed top of run top-route-4 (its sign-off database and FF parasitics, the way's
fast view, propagated clocks and the early derate), from the clock pin of the launching flop to the way pin, over
the 4,840 timed inputs of the eight way copies. The smallest is 44.3 ps, on ``vr_en`` of way 5: 31.7 ps of clock
to ``QN`` in ``SDFHx1_ASAP7_75t_L``, 12.3 ps in the inverter that follows it and 0.3 ps of wire. In that run
every input passes at least one cell behind its flop, since the scan flops have only a ``QN`` output.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Way inputs
     - Timed pins (eight ways)
     - Smallest clock to pin at FF (ps)
   * - ``lk0_``
     - 368
     - 65.3
   * - ``lk1_``
     - 368
     - 55.6
   * - ``pc_``
     - 352
     - 44.6
   * - ``sr_``
     - 80
     - 76.7
   * - ``sw_``
     - 720
     - 48.2
   * - ``rw_``
     - 2,368
     - 55.3
   * - ``vr_``
     - 64
     - 44.3
   * - ``tw_``
     - 496
     - 49.8
   * - ``rst_n``
     - 8
     - 214.4

The top balances its flops with the ways' flops, and the budget allows them 30 ps apart at FF. The minimum input
delay is therefore 44.3 - 30 = 14.3 ps, which is rounded down to 10 ps for every input, in the functional and the
shift mode alike, since the same top flops drive the way pins while shifting. The maximum budgets stay as derived
above.

The 30 ps and the 10 ps are not checked at the way. Hold at every way pin is checked against the top's real
arrival in two places: by the top's own sign-off, whose timing reads the way's fast view with the hold time of
each input pin, and by the flat hold check at FF across both levels (``make flat-timing``). ``make flat-clock``
reports the skew between the levels. A way input that a future top drives straight from a flop's ``QN`` would
arrive after about 31 ps, which leaves only 1 ps of the budget, and those checks would show it.

Resets and scan
---------------

Each reset is asynchronous at its pin. In its own domain it passes two flops with an asynchronous reset, which are
not scan flops, and then two ordinary flops, so that both its assertion and its release reach the domain's logic at a
clock edge. All other flops reset synchronously from the last flop, because the kit's scan flops have no asynchronous
reset. ``scan_mode`` takes each reset straight from its pin. A reset of one domain alone leaves the other running.

Scan is full. Every flop except the synchronizers is on a chain, and every chain holds one clock domain. Each way has
4 chains of 154 or 155 flops. The ways' chains pass the top by wire, way ``w`` in series with way ``w + 4``, which
makes 16 chains through the ways. The top has 12 core-domain chains of about 800 flops, each in a vertical strip of
its own so that it starts and ends at the strip's north end below its ports, and 1 fabric-domain chain: 29 chains
and 29 scan ports of each direction in all. The chains' lengths are read by the scan shift check on the routed
databases.

Power
-----

The static IR drop limit of 3% per rail is shared between the levels, since their drops add. The top takes 1.5%,
from its M9 supply pins to the ways' M5 pins, and each way takes 1.5% from its M5 pins to its cells and macros. At the
typical corner's 0.7 V, each share is 10.5 mV. The macro power assumed for the analysis is 2.0 mW for each
``fakeram7_128x64`` and 0.6 mW for each ``fakeram7_64x28`` or ``fakeram7_64x21``, which is 14.0 mW for a way
(20 mA at 0.7 V) and 112 mW for eight ways. The cells' power comes from the activity of the sustained workload run.

The top's grid is sized for the ways, which draw nearly all of its current. A way took 50.7 mW in its own sign-off
run (way-route-9), 72 mA at 0.7 V over 5,707 um², or 12.7 uA/um². The top's own cells took about 22 mW over the rest
of the block (run top-route-4), under 1 uA/um² on average. The chip's grid lands on the M9 straps, which are
therefore the block's supply pins over their whole length, and the drop is read from them down.

A reckoning of each layer's drop, ``J p (R / w) P² / 8`` for straps of width ``w`` at a pitch ``p`` fed every ``P``,
with the sign-off command's sheet resistances, gave about 5 mV for M6 every 5.4 um and M7 every 10.8 um over the
ways. A drop probe on the floorplan database, with the ways at 50.7 mW each and the cells left out (top-ir-1, in the
run record of the outline), read 32.7 mV for that grid, six times more, and showed where the drop sits: denser M9 did
nothing, while M6 and M7 over the ways did most. The grid is therefore set by the probe.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - Layer
     - Width (um)
     - Pitch (um)
     - Note
   * - M9
     - 1.6
     - 10.8
     - vertical, supply pins over their length, 1.0 um between VDD and VSS as the kit's spacing table asks
   * - M8
     - 1.6
     - 5.4
     - horizontal, 1.0 um between VDD and VSS
   * - M7
     - 0.544
     - 2.7 over the ways, 10.8 elsewhere
     - vertical, the widest M7 that the kit allows
   * - M6
     - 0.288
     - 2.7 over the ways, 10.8 elsewhere
     - horizontal, and lands on every M5 supply pin of a way
   * - M5
     - 0.12
     - 10.8
     - the logic's straps over its M1 and M2 rails

The probe read 8.4 mV for this grid against the 10.5 mV allowed. The ways' M6 and M7 straps come from a grid of
their own over each way, so the channel and the columns keep their tracks for the buses.

Sign-off's drop analysis feeds a hardened block's whole current in at one node of each supply net, the point of the
block's pins nearest its centre. With the ways' grid as set above (M6 pairs every 2.7 um from 1.35 um above a way's
lower edge), that point lay 0.54 um along the way's 0.12 um M5 VSS pin from the nearest VSS via, and 0.156 um from
the nearest VDD via: the routed top-route-7 read 14.1 mV (2.02%) on VSS and 8.3 mV on VDD, both at a way's centre.
Moving the M6 pair nearest each way's centre row up by 0.348 um, with its vias, so that the centre lies midway
between a VSS and a VDD strap, 0.192 um from a via of each (``flow/l1d_cache/way_straps.tcl``), made sign-off's drop
check alone read 8.24 mV (1.18%) on VSS and 8.22 mV on VDD on top-route-7's first ECO database. The ways' grid
keeps its M6 pairs at 1.35 um above a way's lower edge (``flow/l1d_cache/pdn.tcl``): started at 1.698 um instead
(runs top-route-8 to top-route-10), it changed the M6 resources over the ways and the global routes of the whole
block, and detailed routing no longer converged. The routing ECO stage makes the move on the routed top, eight
pairs of 78 shapes each by 0.348 um, and routes again the signal wires that the moved straps then cross. Over the ways the straps
take about a quarter of M6's tracks and over 40% of M7's, where the top's buses run mostly on M6 and few wires run
north and south. The kit defines no current-density rule and sign-off does not judge one.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 18 16 33 33

   * - Level
     - Module
     - Configuration
     - Limits
   * - way partition
     - ``l1d_way``
     - ``signoff/l1d_way.toml``
     - ``signoff/l1d_way.limits.toml``
   * - top
     - ``l1d_cache``
     - ``signoff/l1d_cache.toml``
     - ``signoff/l1d_cache.limits.toml``

The limits are the specification's and are not changed. The way is signed off first, and the top then uses its
views. The routed top goes through three ECO stages (``make top-eco-final``), and sign-off reads the last:

- ``eco`` (``flow/l1d_cache/eco_vt.tcl``) swaps flavours only: after the clock balance (see the section on
  clocking) it gives the driver of each pin over 300 ps of slew a faster flavour (the limit is 320 ps), gives cells
  on paths under a 10 ps setup margin a faster flavour one at a time, and cells on paths that miss hold a slower
  flavour where the setup slack through them stays at 10 ps. A swap of any other kind, a moved cell or a lost wire
  stops the stage.
- ``eco_route`` (``flow/l1d_cache/eco_route.tcl``) adds and resizes cells and routes again only what changed: it
  takes out the supply via stacks that the base run's router violations touch on M3 or M4, moves the ways' centre
  M6 pairs (above), gives the writeback send clock's gates the next drive strength, repairs hold at FF to a 10 ps
  margin with delay buffers in a session of the fast corner alone, then slew (to 95% of the flow's limit) and setup
  (to a 15 ps margin) in a session of the slow corner alone, legalises only new and resized cells, and routes their
  nets and those of the violations again, one router pass at a time. The violations that its passes leave, read
  from the router's report, get the same treatment again (their nets routed from new guides, a stack that they
  touch removed), for at most two rounds: each one is a fault in the GDS that sign-off's deck reads (a short to a
  stack's M4 pad as an M4 bend, an end-of-line spacing as M4.S.2).
- ``eco_final`` runs ``eco_vt.tcl`` again on that result, with one more step: the core clock's registers on the
  ports' nets are brought to within 50 ps of their mean arrival at FF (sign-off allows 58.8).

The routing ECO's repairs are judged one corner to a session, as sign-off times them: on top-route-7's first ECO,
with both corners loaded, the fast corner's hold read -35.5 ps over 202 endpoints, where a session of the fast
corner alone read -5.1 ps over 5 (sign-off: -7.1 ps over 11). The way's two views share one library name (the timer
warns STA-1140 when the second is read), which is the suspected cause; it was not proven. The project's own scripts cover scan shift through every chain, a four-state reset simulation, flat timing of
both levels at SS and FF with extracted parasitics, clock insertion and skew across both levels, the SLVT share,
partition utilization, channel widths, pin sides, macro orientation and routing layers.

Figures from runs
-----------------

Both levels have been synthesized and placed (runs way-place-1 and top-place-1). Every other figure above that is
marked as an estimate stands until the run that measures it.

.. list-table::
   :header-rows: 1
   :widths: 26 22 32 20

   * - Figure
     - Estimate
     - Measured
     - Run
   * - way cells, synthesized
     - 8,000 to 10,000, about 700 flops
     - 5,586 (5,572 standard cells and 14 macros), 617 flops, 6 clock gates
     - way-place-1
   * - way cells, placed
     - none
     - 7,334 besides 818 taps, 809 um² of standard cells
     - way-place-1
   * - way core
     - 69.9 x 88.0 um at 54.0%
     - 61.452 x 88.020 um at 56.0%
     - way-place-1
   * - way pin slots on the north edge
     - about 1,300 on 40.6 um
     - 1,272 on 61 um for 1,179 pins
     - way-place-1
   * - way global-route overflow
     - none
     - 1,295 (M3 1,040)
     - way-place-1, global-route probe
   * - top core-domain cells, way as a black box
     - 22,000 to 28,000, about 5,600 flops
     - 36,716, 9,472 flops, 45 clock gates
     - first Yosys count of the top
   * - top cells, synthesized and placed
     - 22,000 to 28,000
     - 47,387 after synthesis (9,525 flops), 60,353 after placement, 8,033 um²
     - top-place-1
   * - top outline
     - 436.3 x 220.3 um
     - 476.064 x 239.760 um, channel 43.2 um, plain channels 5.508 um
     - top-place-1
   * - worst setup slack at placement, SS
     - none
     - way +2.2 ps, top -3.0 ps
     - way-place-1, top-place-1
   * - top global-route overflow
     - none
     - 112,000 in a trial route after placement
     - top-place-1
   * - clock insertion, top and way
     - 315 ps and 263 ps, derated
     - not yet measured
     -
   * - clock skew across both levels
     - within 100 ps
     - not yet measured
     -
   * - worst flat slack of each long bus segment, repeaters
     - none
     - not yet measured
     -
