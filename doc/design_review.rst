Design review
=============

The plan was reviewed against the requirements before any design work, by reading alone. Each finding below is a
fault shown with a concrete failing case. The fix is part of the plan and of the interface specification, and no
requirement was eased to make a case pass. Severity is serious where data, ordering or a signed-off target is lost,
and minor where the plan was incomplete but a correct reading existed.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A probe and a store commit accepted in one cycle both read the single-port probe tag copy in the next cycle,
       and dropping ``pr_ready`` in that cycle is too late.
     - serious
     - A store reads the probe tag copy no earlier than the second cycle after acceptance, and ``pr_ready`` drops in
       the cycle before every use of that copy other than a probe.
     - testbench, store commit run: probe and store accepted in one cycle; pipeline model
   * - R2
     - Two partial stores to one word in consecutive cycles: the second reads before the first writes and then
       writes back the first one's old byte. Words ``b`` and ``b+4`` lose a check byte the same way.
     - serious
     - Stores run in order, and each forwards its merged word and check entry to younger stores of the same set,
       bank and way.
     - testbench, store commit run: back-to-back partial stores to one word and to words ``b`` and ``b+4``; pipeline
       model
   * - R3
     - A probe finds its line in S in way 2 and the refill fills another way, so the line is valid twice. From O,
       stale L2 data then stands beside the dirty copy.
     - serious
     - An upgrade keeps the line in its own way and takes no victim. Its data is written only over a line in S.
     - testbench, upgrade run: from S and from O; messages and pipeline models
   * - R4
     - A refill beat freed its buffer slot only after the victim steps, so four credits gave one line every 2.5 to
       4 cycles against the required two.
     - serious
     - The victim is chosen and evicted at allocation, beats are written as they arrive, and the refill buffer has
       six beats and six credits. The plan derives the credit loop.
     - testbench, workload run: ``refill_cycles_per_line``
   * - R5
     - A check entry holds the bytes of words ``b`` and ``b+4`` and the macro has no bit mask, so writing beat 0
       destroys one byte and beat 1 the other.
     - serious
     - The way keeps beat 0's check bytes and writes each check entry once, with beat 1.
     - testbench, refill run: loads of all eight words of a refilled line with ECC checked
   * - R6
     - With a refill every two cycles, one refill's invalidate and another's new tag fall on the tag-write bus in
       the same cycle.
     - minor
     - There is no invalidate write. A reservation hides hits on the victim way until the new tag is written.
     - testbench, workload run
   * - R7
     - Upgrades pin every way of a set, two more misses to it take all refill credits and wait for a way, and the
       upgrades' grants wait for credits. One enabled way makes it easier.
     - serious
     - The victim is chosen at allocation, and a miss is allocated only while its set has an eligible way, else it
       is replayed.
     - testbench, one-set run: upgrades and misses filling a set with all ways and with one way enabled; messages
       model
   * - R8
     - Streaming stores make every victim dirty. With both writeback lines full and L2 holding its credits, the next
       victim is read with nowhere to go and then overwritten.
     - serious
     - An eviction reserves a writeback line before it reads, refill data waits for its eviction, and L2 returns
       writeback credits without waiting for refill credits.
     - testbench, writeback run: streaming stores with writeback credits withheld; messages model
   * - R9
     - A core reset with requests outstanding and beats buffered: L2 keeps its credits and sends into the reset, so
       credits are lost or old data arrives under a reused id.
     - serious
     - ``l2_link_up``. While it is low, L2 sends nothing and forgets the cache's requests and credits, and both sides
       restart from their reset credits. A core reset alone is stated to be destructive.
     - testbench, reset run: core reset in mid-traffic, then an access in the first ready cycle; messages model
   * - R10
     - A double-bit error in a dirty word is seen by the victim check, but the writeback beat cannot carry it, and L2
       stores the bad word with fresh check bits. A partial store does the same in place.
     - serious
     - Per-word poison on both L2 channels, poisoned words stored with a fixed double-error pattern, partial stores
       that keep the poison, and an ECC log with counts.
     - testbench, error-injection run: single and double errors in data and tags on the load, store and victim paths
   * - R11
     - A way disabled at boot is enabled again in the core by a core reset alone, while the register still shows it
       disabled.
     - minor
     - The core fetches the mask after every core reset, and its ports wait for it.
     - testbench, reset run: core reset with a way disabled
   * - R12
     - With one enabled way, loads to two lines of one set evict each other before either is sent again.
     - minor
     - A way written by a refill in the last 16 cycles is not eligible as a victim.
     - testbench, one-set run: one way enabled
   * - R13
     - A reset synchronizer needs flops with an asynchronous reset, which the kit's scan flops lack.
     - minor
     - Synchronizer flops stay off the scan chains, and ``scan_mode`` bypasses them.
     - scan shift simulation; clock-domain crossing check
   * - R14
     - Choosing the victim at refill time puts SRAM read, tag check, 340 um to the east column, victim choice and the
       way back to the SRAMs in one cycle, about 1,209 ps (estimate) against 1,141 ps.
     - serious
     - The victim is chosen at allocation from registered hit and valid vectors, and the MSHR records set and way.
     - setup timing of the placed and routed design at SS; flat timing script
   * - R15
     - The top's buffers, encoders, OR-reduction and repeaters come to about 22,000 to 28,000 cells against 16,000,
       and a way's contents to about 8,000 to 10,000 against 21,000.
     - serious
     - None to the design. The estimates are stated, the first synthesis decides, and ``WAYS`` and the outline follow
       from it. Nothing is padded or cut to reach a count. The first counts are 5,586 cells for the way and 36,716
       for the top's core-domain logic, and eight ways are kept.
     - run way-place-1; first Yosys count of the top
   * - R16
     - About 1,100 way pins on an edge of 84 to 90 um need more slots than M5 gives at two-track spacing.
     - minor
     - Way pins go on M5 and M3.
     - floorplan check script; global routing overflow (see R25)
   * - R17
     - Every macro has its pins on one short edge, and the banks and check macros need 131 um of pin edge, more than
       a way of about 90 um offers along one side.
     - serious
     - Banks and check macros stand in two columns along the way's side edges with pins toward the middle, and the
       tag macros in two stacks by the channel edge.
     - floorplan script; placement run of the way
   * - R18
     - Each store commit takes the probe tag copy for one or two cycles, so with a store behind every probe the probe
       rate is at most one in two cycles.
     - serious
     - None to the structure, since the requirements fix 112 SRAMs with one tag copy a port. The requirement of one
       probe a cycle exempts only sub-bank conflicts, so with store commits running it is missed, and the miss stands
       in ``signoff/pending`` with its figure.
     - testbench, workload run: ``probes_per_cycle`` without commits, and a mixed run that reports the rate with
       commits against the target
   * - R19
     - 550 ps of budgeted clock insertion becomes 578 ps with the 5% late derate, against a limit of 590 ps.
     - minor
     - Both insertion budgets are stated with the derate included.
     - clock insertion and skew script at SS and FF

Second reading
--------------

A second reading of the plan found six more faults. The plan as reviewed allowed each of them, and each is fixed in
the specification. The sixth (R28) was answered only once the top's RTL existed, and its fix is in the RTL too.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - A way whose line has an outstanding upgrade is chosen as the victim of another miss. The upgrade's grant then
       arrives late and writes its state over the other line.
     - serious
     - A way with an outstanding upgrade is excluded from victim choice.
     - testbench, upgrade run: misses to the upgrade's set while the grant is held back; messages model
   * - R21
     - A store is answered with replay, and a younger store to the same word, accepted before the replay was seen,
       is written ahead of it.
     - serious
     - Every younger store accepted up to the cycle in which the replay response is at the pins is also replayed.
     - testbench, store commit run: replay of an older store with a younger store to the same word; pipeline model
   * - R22
     - An upgrade of a line held in O is granted E, and the line's dirty data is then held as clean and dropped at
       its eviction.
     - serious
     - An upgrade of a line held in O ends in M whatever the grant.
     - testbench, upgrade run: from O with grant E, then eviction of the line; messages model
   * - R23
     - A replayed store leaves nothing requesting its line, so the core can retry it forever.
     - serious
     - The core probes a replayed store's line until the probe hits. A probe never merges into a shared request and
       is replayed instead, so it always ends with a unique request or a hit.
     - testbench, store commit run: replayed store followed by probes until hit; pipeline model
   * - R24
     - A reset asserted while L2 is running reaches the synchronously reset flops asynchronously, through the
       synchronizer's asynchronous flops, at any point of the cycle.
     - serious
     - Two ordinary flops follow each reset synchronizer, so the assertion also reaches the domain's logic at a
       clock edge.
     - clock-domain crossing check; four-state reset simulation; testbench, reset run: core reset in mid-traffic
   * - R28
     - Line L is dirty in way 2, and two bits of its entry in load port 0's tag copy flip. A load of L on that port
       matches no way, allocates an MSHR, installs L2's stale copy in way 5 and returns it without an error. The
       other copies then match L in two ways and OR their data.
     - serious
     - A lookup (either load port, the probe, a store commit) that reads an uncorrectable tag in any way of its set
       ends with an error response (``ld*_resp_error``, the new ``pr_resp_error``, ``sc_resp_replay`` with the new
       ``sc_resp_error``) and allocates and merges nothing. An eviction that finds its victim's tag uncorrectable
       writes nothing back and sets ``ECC_STATUS[3]`` (victim lost). ``ERR_INJECT`` bits 18 and 19 keep a tag flip
       out of the load copies or the probe copy, so one copy can be damaged alone.
     - testbench, error-injection run: uncorrectable tag in one way's copy, then a lookup of another line of that set
       and an eviction from it

After the first runs
--------------------

The first synthesis and placement of the way, and the top's RTL, gave two more findings. A review of the second by
reading gave a third.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The way came out at a quarter of its estimated size, so at 54% its pin edge is 61 um, not the 84 to 90 um
       assumed in R16. Its 1,179 pins take every M5 track and every second M3 track, and global routing of the
       placed way overflows by 1,295 in the top 20 um of the way.
     - serious
     - The check macros moved to the north ends of the bank columns, which widens the pin band to 50 um. Global
       routing of the placed way then shows no overflow, and the way is routed to GDS.
     - runs way-place-3 (probe A) and way-route-9
   * - R26
     - The MSHR file in the east column receives the way outputs in s3, and the probe's answer decided there must
       leave a west flop in s4, so the decision crosses the block twice in one cycle.
     - serious
     - The MSHR directory (line addresses, merge compare and allocation, victim choice and pseudo-LRU, probe
       answers, retire and the wake-up) sits in the west column beside the port registers. The east column keeps
       each entry's copy for L2 requests, evictions and refills (miss engine, refill buffer, writeback buffer). What
       could break is that copy, which must follow the west's entry. Reviewed by reading: one fault (R27), and
       thirteen cases held (back-to-back misses to one line and to one set, merges against the retire window,
       retire and reuse of an entry, kills in s2, an upgrade against victim choice, evictions against stores, E to
       M through the tag-write bus, an L2 request against the writeback of the same line, way disable mid-traffic,
       a core reset alone, the credit loop, and the s3 wire budget, which stays a risk for flat timing).
     - testbench: refill, writeback and random runs
   * - R27
     - The plan sent each new entry east as line address, kind and way only. A load miss into an empty set then
       makes the east run an eviction of an invalid way: a writeback line reserved, a probe-copy slot taken (a
       ``pr_ready`` drop that the interface does not allow) and state I found. With both writeback lines full and
       no writeback credit back, that eviction never ends, and the refill credits miss their four-cycle bound. The
       upgrade's held state had no stated source in the east either.
     - serious as written
     - The plan and the interface specification list every field of the new-entry message, among them
       ``alloc_victim_valid`` and ``alloc_held_dirty``, and the east queues an eviction only for a valid victim.
       The RTL already behaved so and was not changed.
     - testbench: load miss into an empty set (no eviction, ``pr_ready`` low only for the interface's four
       reasons); invalid-victim miss with both writeback lines full and writeback credits withheld (refill credits
       back within their bound)

Review of the top's new outline
-------------------------------

The top's outline shrank to fit the specification's 102,000 um². Before its first run, the changed plan (Top level,
Long buses, Clocking, Cycle budgets, Port budgets and Power) was read against the requirements by a reviewer with no
part in it, with figures measured on the routed database of run top-route-4 and the flat run flat-final-1. Nothing
was placed on the new outline for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R29
     - In top-route-4 the placer put the MSHR directory and the ECC record in the middle of the channel. With the
       logic in the columns, the load return from way 7 to the west column grows by 85 to 150 um, at about
       0.7 ps/um of repeated wire at SS, and its flat slack of -16.4 ps would fall to about -75 to -120 ps.
     - serious
     - No fence. The placer fills the channel first and puts the s3 logic at the channel's west end, beside the
       column (placement pictures of probes top-fp-1, top-fp-2 and top-fp-3). The stage table's wire budget is read
       from flat timing at placement. A station on the load return stays the fallback, at a latency of 6.
     - flat timing of the placed and of the routed top
   * - R30
     - At the middle of top-route-4's channel, 2,746 horizontal wires crossed (1,966 of them on M4 and M6). A
       channel of 38.88 um offers about 1,190 usable M4 and M6 tracks once derated and less its M6 straps, and the
       outline cannot grow at 2:1 within the bound.
     - serious
     - The through-buses may rise to M6 over the ways, which the grid leaves free between its straps. The outline
       goes to 1.91:1 for a channel of 41.04 um with a north strip, and the channel carries no M6 strap denser than
       every 10.8 um. Channels of 38.88 and 45.36 um were placed and routed globally first (probes top-fp-1 and
       top-fp-2).
     - global routing of the placed top, overflow by layer; detailed routing's violations
   * - R31
     - The plan derived no minimum input delay for the way, whose constraints kept zero, so SRAM clocks balanced
       with the flops would miss hold at FF on the write buses by about 8 ps.
     - serious
     - The way's port budgets take their minimum from the top's earliest arrival at FF (the plan, under Port
       budgets), the way repairs the rest inside, and its SRAM clocks sit with its flops.
     - the way's sign-off run, flat hold at FF and the flat clock check
   * - R32
     - Clocking kept the 300 ps and 250 ps split, while the ways' pins run at 379 to 406 ps under the trunk, and
       insertion was 585.5 ps against 590 in flat-final-1, with nearly every top flop now in a far column.
     - moderate
     - The budget is stated in the trunk's terms (top flops, ways' pins ahead of them by the way's insertion). A
       buffer under the clock pin drives the root net in place of the port's driver and three repair buffers,
       about 140 ps at SS, and the clock gates are clustered in groups of eight within 60 um.
     - flat clock check at SS and FF
   * - R33
     - Without a north strip, the north pins stand over the upper row of ways, about 100 um from the nearest row,
       and the fabric domain could spread over both columns; its tree already failed the clock slew limit.
     - moderate
     - The AHB-Lite, fabric clock and reset pins stand above the west column, and a north strip of 4.32 um keeps
       rows under the north edge. A tree of the fabric clock's own, built in a first run of the tree builder, made
       the second run fail (CTS-0065, then a crash placing dummy loads), so both trees come from one run.
     - sign-off clocks and electrical checks; flat clock check
   * - R34
     - The grid's reckoning gave about 93 mV for the old grid against the 130 mV that sign-off read, and it
       understated the M6 and M7 track cost. M8 and M9 straps stood 0.4 um apart where the kit's spacing table asks
       1.0 um between wide wires.
     - moderate
     - A drop probe on the floorplan database (top-ir-1, the ways at 50.7 mW each) replaced the reckoning: 32.7 mV
       with M6 every 5.4 um and M7 every 10.8 um over the ways, 8.4 mV with both every 2.7 um, which the grid
       now has over the ways alone. M8 and M9 keep 1.0 um. Outside the ways M6 and M7 stay every 10.8 um. The kit
       defines no current-density rule and sign-off does not judge one.
     - sign-off ir on the routed top
   * - R35
     - The plan said top-route-4's columns held nothing but port wires; they held 31% of the top's cell area.
     - minor
     - Corrected in the plan.
     - the placement report
   * - R36
     - The column widths did not add up after the ways are snapped to the 0.432 um grid.
     - minor
     - The plan gives the snapped figures from the floorplan's own report.
     - the floorplan check
   * - R37
     - The clock-gate split named neither where it is made nor how many loads a gate keeps.
     - minor
     - A flow step before the tree splits every gate of more than 48 loads into gates of at most 48, by location.
       Registers keep their names, so the comparison with the RTL is unchanged.
     - sign-off setup at the refill slots' gates; equivalence
   * - R38
     - The plan's Size section still gave the old planned counts.
     - minor
     - Brought in line with the specification's limits.
     - the sign-off size check
   * - R39
     - Found by reading the register block while the crossing entries were written anew. The fabric's
       configuration word ``cfg_data`` loads on ``cfg_launch``, which the fabric reset does not gate, and
       ``cfg_pending`` resets to 1. If ``hresetn`` falls within about one fabric cycle after a configuration push
       has raised ``cfg_req``, the core can still see ``cfg_req_sync`` high with ``cfg_ack`` low for up to about
       three core cycles while the word reloads, and capture a word that is changing. The next push rewrites it,
       so a wrong configuration lasts a few cycles.
     - minor
     - Open. Not changed, since the RTL is frozen and the fix needs a failing test first: a bench case that asserts
       the fabric reset in the first fabric cycle of a push. The untried fix is to load ``cfg_data`` only when the
       fabric is out of reset.
     - none yet; the crossings check tests the structure only
