Interface specification
=======================

DAVOS-L1D is the 32 KB L1 data cache of the application core. It holds 64 B lines in 64 sets of eight ways, is
virtually indexed and physically tagged, keeps MOESI states, and protects tags and data with SEC-DED. Two load ports
and a store-address probe port take a 12-bit index and, one cycle later, a 36-bit physical tag. Store commits write
one 64-bit word under a byte mask. Misses are held in 16 miss-status holding registers (MSHRs) and requested from L2
as whole lines, which return as two 256-bit beats on credits. Dirty victims leave the same way. Way disable, the ECC
log and error injection are registers on a 32-bit AHB-Lite slave in the fabric clock domain.

This document gives what is seen at the ports and registers of the top level ``l1d_cache``. The number of ways is
the parameter ``WAYS``, which is 8 unless stated otherwise.

Addresses and numbers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``idx[11:0]``
     - Page offset of a load or probe. ``idx[11:6]`` is the set, ``idx[5:3]`` the 64-bit word in the line.
       ``idx[2:0]`` is not used, and a load always returns the whole aligned word.
   * - ``ptag[35:0]``
     - Physical address bits 47:12.
   * - line address
     - ``{ptag, set}``, which is physical address bits 47:6 (42 bits).
   * - ``sc_paddr[47:3]``
     - Word address of a store commit. Bits 47:12 are its tag, 11:6 its set and 5:3 its word.

The numbers below are given here once. The sections that follow refer to them by name.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Quantity
     - Value
     - Unit or note
   * - load latency, ``s0`` to response at the pins
     - 5
     - core-clock cycles
   * - probe latency, ``s0`` to response at the pins
     - 4
     - core-clock cycles
   * - store response bound, acceptance to response
     - 24
     - core-clock cycles, at most
   * - store commit queue
     - 2
     - entries
   * - MSHRs (``resp_mshr`` and ``l2_req_id`` values 0 to 15)
     - 16
     - entries
   * - refill credits held by L2 at reset and at link up
     - 6
     - beats
   * - writeback credits held by the cache at reset and at link up
     - 4
     - beats
   * - writeback buffer
     - 2
     - lines
   * - refill credit return bound, a line's beat 1 at the pins to each of its two credit pulses
     - 4
     - core-clock cycles, at most, under the condition in the section on refill beats
   * - exclusion of a refilled way from victim choice
     - 16
     - core-clock cycles, starting with the refill's tag write
   * - tag write to wake-up pulse at the pins
     - 4
     - core-clock cycles
   * - tag sweep after the core reset
     - 64
     - core-clock cycles
   * - core ports ready after the release of ``rst_n``
     - 100
     - core-clock cycles, at most, with the fabric logic out of reset
   * - fabric logic out of reset after the release of ``hresetn``
     - 6
     - fabric-clock cycles, at most
   * - register crossing bound (ECC event to register, register write to core)
     - 16 + 16
     - core-clock cycles plus fabric-clock cycles, at most
   * - ECC counters
     - 16
     - bits each, saturating

Ports
-----

A cycle name gives the cycle, counted from ``s0`` of the request it belongs to, in which a signal is at the pins.
``s0`` is the cycle in which a request's valid and index are at the pins. Every input is registered at the edge where
it enters, and every output comes from a flop. When a valid output is low, every other output of its group is 0.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     - core
     - Core clock, 850 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous at the pin.
   * - ``hclk``
     - in
     - 1
     - fabric
     - Fabric clock, 400 MHz, asynchronous to ``clk``.
   * - ``hresetn``
     - in
     - 1
     - async
     - Fabric reset, active low, asynchronous at the pin.
   * - ``scan_en``
     - in
     - 1
     - scan
     - Scan shift enable, also the test enable of every clock gate. Low in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - scan
     - Test mode. Takes each reset straight from its pin. Low in functional mode.
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - scan
     - Chain inputs. ``SCAN_CHAINS`` is ``2*WAYS + 13`` (29 for eight ways).
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - scan
     - Chain outputs. Chains ``4w`` to ``4w+3`` run through way ``w`` and then way ``w + WAYS/2``, the next twelve
       belong to the top's core domain and the last one to the fabric domain.

Load ports
~~~~~~~~~~

Ports ``ld0_`` and ``ld1_`` are identical. Their clock is ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 56

   * - Name
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``ld*_valid``
     - in
     - 1
     - s0
     - A load is offered.
   * - ``ld*_ready``
     - out
     - 1
     - s0
     - The port accepts a load in this cycle. Comes from registered state only.
   * - ``ld*_idx``
     - in
     - 12
     - s0
     - Index of the load.
   * - ``ld*_ptag``
     - in
     - 36
     - s1
     - Physical tag of the load accepted in the previous cycle.
   * - ``ld*_kill_s1``
     - in
     - 1
     - s1
     - Kills the load that is in ``s1``.
   * - ``ld*_kill_s2``
     - in
     - 1
     - s2
     - Kills the load that is in ``s2``.
   * - ``ld*_resp_valid``
     - out
     - 1
     - s5
     - Response to the load accepted five cycles earlier.
   * - ``ld*_resp_hit``
     - out
     - 1
     - s5
     - The line is present and ``resp_data`` holds the word.
   * - ``ld*_resp_replay``
     - out
     - 1
     - s5
     - The load was not performed and is to be sent again.
   * - ``ld*_resp_error``
     - out
     - 1
     - s5
     - With ``resp_hit``, the word had an uncorrectable error or is poisoned, or a tag of the load's set had an
       uncorrectable error in the port's tag copy.
   * - ``ld*_resp_mshr``
     - out
     - 4
     - s5
     - With a miss, the MSHR that will bring the line.
   * - ``ld*_resp_data``
     - out
     - 64
     - s5
     - The word, corrected. Undefined when ``resp_error`` is high.
   * - ``ld_wake_valid``
     - out
     - 1
     - any
     - One-cycle pulse when an MSHR retires: its line is written and its tag is visible to lookups.
   * - ``ld_wake_mshr``
     - out
     - 4
     - any
     - The MSHR that retires.

Probe port
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 8 56

   * - Name
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``pr_valid``
     - in
     - 1
     - s0
     - A probe is offered.
   * - ``pr_ready``
     - out
     - 1
     - s0
     - The port accepts a probe in this cycle. Comes from registered state only.
   * - ``pr_idx``
     - in
     - 12
     - s0
     - Index of the probe. Only bits 11:6 (the set) are used.
   * - ``pr_ptag``
     - in
     - 36
     - s1
     - Physical tag of the probe accepted in the previous cycle.
   * - ``pr_kill_s1``
     - in
     - 1
     - s1
     - Kills the probe that is in ``s1``.
   * - ``pr_kill_s2``
     - in
     - 1
     - s2
     - Kills the probe that is in ``s2``.
   * - ``pr_resp_valid``
     - out
     - 1
     - s4
     - Response to the probe accepted four cycles earlier. Exactly one of the next four is high with it.
   * - ``pr_resp_hit``
     - out
     - 1
     - s4
     - The line is present in E or M, so a store to it may commit.
   * - ``pr_resp_miss``
     - out
     - 1
     - s4
     - The line is absent or held in S or O. A unique request is outstanding in the MSHR given.
   * - ``pr_resp_replay``
     - out
     - 1
     - s4
     - Nothing was done. The probe is to be sent again.
   * - ``pr_resp_error``
     - out
     - 1
     - s4
     - A tag of the probe's set had an uncorrectable error. Nothing was done.
   * - ``pr_resp_mshr``
     - out
     - 4
     - s4
     - With a miss, the MSHR that requests the line unique.

Store commit port
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 52

   * - Name
     - Dir
     - Width
     - Cycle
     - Meaning
   * - ``sc_valid``
     - in
     - 1
     - accept
     - A store is offered.
   * - ``sc_ready``
     - out
     - 1
     - accept
     - The queue has room for a store in this cycle. Comes from registered state only.
   * - ``sc_paddr``
     - in
     - 45
     - accept
     - Word address, bits 47:3.
   * - ``sc_data``
     - in
     - 64
     - accept
     - Store data. Byte ``k`` is bits ``8k+7:8k``.
   * - ``sc_mask``
     - in
     - 8
     - accept
     - Byte enables. Bit ``k`` writes byte ``k``.
   * - ``sc_resp_valid``
     - out
     - 1
     - response
     - One response per accepted store, in order of acceptance.
   * - ``sc_resp_replay``
     - out
     - 1
     - response
     - 0 when the store was written, 1 when it was not.
   * - ``sc_resp_error``
     - out
     - 1
     - response
     - With ``sc_resp_replay``, the store was not written because a tag of its set had an uncorrectable error.

L2 channels
~~~~~~~~~~~

All L2 signals are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``l2_req_valid``
     - out
     - 1
     - A line request is offered.
   * - ``l2_req_ready``
     - in
     - 1
     - L2 accepts the request at the pins in this cycle.
   * - ``l2_req_addr``
     - out
     - 42
     - Line address.
   * - ``l2_req_unique``
     - out
     - 1
     - 1 asks for write permission (probe miss or upgrade), 0 for a shared copy (load miss).
   * - ``l2_req_id``
     - out
     - 4
     - MSHR index. Its refill beats carry the same id.
   * - ``l2_rf_valid``
     - in
     - 1
     - A refill beat is at the pins.
   * - ``l2_rf_id``
     - in
     - 4
     - Id of the request that the beat answers.
   * - ``l2_rf_beat``
     - in
     - 1
     - 0 for words 0 to 3 of the line, 1 for words 4 to 7.
   * - ``l2_rf_data``
     - in
     - 256
     - Word ``4*beat + k`` in bits ``64k+63:64k``.
   * - ``l2_rf_poison``
     - in
     - 4
     - Bit ``k`` marks word ``4*beat + k`` as poisoned.
   * - ``l2_rf_grant``
     - in
     - 2
     - State granted for the line: S = 0, E = 1, O = 2, M = 3. Equal on both beats.
   * - ``l2_rf_credit``
     - out
     - 1
     - One-cycle pulse that returns one refill credit to L2.
   * - ``l2_wb_valid``
     - out
     - 1
     - A victim beat is at the pins.
   * - ``l2_wb_addr``
     - out
     - 42
     - Line address of the victim, equal on both beats.
   * - ``l2_wb_beat``
     - out
     - 1
     - 0 for words 0 to 3, 1 for words 4 to 7.
   * - ``l2_wb_data``
     - out
     - 256
     - Word ``4*beat + k`` in bits ``64k+63:64k``.
   * - ``l2_wb_poison``
     - out
     - 4
     - Bit ``k`` marks word ``4*beat + k`` as poisoned. The word's data is then undefined.
   * - ``l2_wb_credit``
     - in
     - 1
     - One-cycle pulse that returns one writeback credit to the cache.
   * - ``l2_link_up``
     - out
     - 1
     - High while the cache takes part in the L2 protocol.

AHB-Lite slave
~~~~~~~~~~~~~~

All AHB-Lite signals are on ``hclk`` and follow the AHB-Lite protocol.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 64

   * - Name
     - Dir
     - Width
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - The cache's 4 KB window is addressed.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte offset in the window.
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE, BUSY, NONSEQ or SEQ. NONSEQ and SEQ are transfers.
   * - ``ahb_hwrite``
     - in
     - 1
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (32 bits).
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has completed.
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data, in the data phase.
   * - ``ahb_hreadyout``
     - out
     - 1
     - The cache's data phase completes in this cycle.
   * - ``ahb_hresp``
     - out
     - 1
     - 0 for OKAY, 1 for ERROR.

Transfers
---------

A load, probe or store commit is accepted in a cycle in which its valid and ready are both high at the pins. A
request that is offered while ready is low is not taken and not remembered, so the core may change or withdraw it.
Each port accepts at most one request a cycle. Ready is low while the logic behind the port is in reset, in the tag
sweep, or waiting for the way-disable mask, and in the first cycle in which ready is high again, an offered request is
accepted and served like any other. Outside those times ready can also drop for single cycles, as the following
sections state, and the core must never depend on it being high.

A kill input acts on the request that is in the named stage at that time and is ignored when there is none. A killed
request gets no response and allocates nothing. Its physical tag is not used.

Loads
-----

The load pipeline as seen at the pins is:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - At the pins
   * - s0
     - ``ld*_valid`` and ``ld*_idx``, accepted when ``ld*_ready`` is high.
   * - s1
     - ``ld*_ptag`` of the accepted load, and ``ld*_kill_s1``.
   * - s2
     - ``ld*_kill_s2``.
   * - s5
     - Exactly one response for every accepted load that was not killed.

The response is one of the following kinds.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 8 8 54

   * - Kind
     - valid
     - hit
     - replay
     - error
     - Other outputs
   * - hit
     - 1
     - 1
     - 0
     - 0
     - ``resp_data`` is the word, corrected. ``resp_mshr`` is 0.
   * - error
     - 1
     - 1
     - 0
     - 1
     - ``resp_data`` is undefined. ``resp_mshr`` is 0.
   * - miss
     - 1
     - 0
     - 0
     - 0
     - ``resp_mshr`` names the MSHR that will bring the line. ``resp_data`` is 0.
   * - replay
     - 1
     - 0
     - 1
     - 0
     - ``resp_data`` and ``resp_mshr`` are 0.

A load that hits returns the word as written by every store commit that was accepted in an earlier cycle than the
load's ``s0`` and answered as written. For a store accepted in the load's ``s0``, the load returns the word before or
after it, or is replayed. The order is free.

After a miss, the core sends the load again once ``ld_wake_valid`` is high with ``ld_wake_mshr`` equal to the miss's
``resp_mshr``. The wake-up pulse for an MSHR is always at the pins in a later cycle than every miss response that names
it, so the core waits for the first pulse with that id after the response. A load or probe accepted in the cycle of the
pulse or later sees the line's tag. An MSHR id can be allocated again to a miss whose ``s3`` is the cycle of its
pulse or later, and a later miss response with that id refers to the new allocation. At most one MSHR retires a cycle.

A load that reads an uncorrectable tag in its port's tag copy, in any way of its set, gets the error response
whatever else applies, as the section on ECC states. Otherwise a load is replayed for exactly these causes:

* Its bank is taken in the way that it hits by a user of higher priority. Bank priority within a way is refill
  write, victim read, store write, store read, load port 0, load port 1. Bank ``b`` is ``idx[4:3]``.
* It hits a way that is reserved as the victim of an outstanding MSHR.
* It misses and no MSHR can take it, as the section on misses defines.
* It misses and its line address matches an MSHR in its retire window.
* Its word (set and word) is to be written by an accepted store commit that has not yet written it.
* It misses and its line is still in the writeback buffer.

After a replay, the core sends the load again whenever it likes. There is no wake-up for a replay.

Load port readiness
~~~~~~~~~~~~~~~~~~~

Apart from reset, the sweep and the mask fetch, ``ld0_ready`` and ``ld1_ready`` are low only in the cycle before a
refill writes its tag into the load tag copies. A refill writes one tag, so with refills arriving back to back the
load ports lose at most one cycle in two. With no refill in progress, both load ports take a load every cycle, and a
load of a present line hits unless one of the replay causes above applies.

Probes
------

The probe pipeline is the load pipeline without the data. ``pr_ptag`` and ``pr_kill_s1`` are in ``s1``,
``pr_kill_s2`` in ``s2``, and the response is at the pins in ``s4``. A probe reads the tags and states of the set in
all ways and answers as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Line found
     - Response
     - Action
   * - present in E or M
     - hit
     - none
   * - present in S or O, no MSHR for the line
     - miss
     - An upgrade MSHR is allocated. It requests the line unique and keeps the line in its own way.
   * - absent, no MSHR for the line
     - miss
     - A unique request is allocated, with a victim way.
   * - absent or in S or O, with a unique MSHR for the line not yet in its retire window
     - miss
     - The probe merges into that MSHR, whose id is given.
   * - absent, with a shared MSHR for the line
     - replay
     - none. A probe never merges into a shared request.
   * - any, with an uncorrectable tag in any way of the set
     - error
     - none. This row goes ahead of every other.

A probe is also replayed when it needs a new MSHR and none can take it, when it hits a reserved way, when it matches an
MSHR in its retire window, and when its line is still in the writeback buffer. A reserved way includes the victim that
is chosen in the probe's own ``s3`` for a miss accepted one cycle before the probe, so a probe that finds its line in S
or O in that way is replayed and allocates no upgrade. After a miss, the core waits for the wake-up of the MSHR given
and probes again. A killed probe allocates nothing.

``pr_ready`` is low, apart from reset, the sweep and the mask fetch, in the cycle before each use of the probe tag copy
by something other than a probe: a store commit's tag read, a store's E to M write, an eviction's tag read and a
refill's tag write. Without store commits, evictions and refills, the probe port takes a probe every cycle.

Store commits
-------------

A store commit is accepted into a queue of two entries (see the numbers table), and stores are processed in order of
acceptance. A store reads its line's tag and state in the probe tag copy of every way, its check entry and its word no
earlier than the second cycle after acceptance, and compares in the next cycle. If the line is present in E or M in a
way that is not reserved in the cycle of the compare, the store merges its bytes, encodes the word and writes it in
that way. A line in E becomes M with the write, in the probe tag copy only. The word is written, and the store's
response is at the pins, six cycles after the read, so a response comes eight cycles after acceptance at the
earliest.

Every accepted store gets exactly one response, in order of acceptance, within the store response bound. The response
is written (``sc_resp_replay`` = 0) or replay (``sc_resp_replay`` = 1). A store is answered with replay and not written
when its line is absent, is present in S or O, or is present in a way that is reserved in the cycle of its compare.
A store whose tag read finds an uncorrectable tag in any way of its set is answered with replay and
``sc_resp_error`` high, and is not written, whatever its line's state. A store replayed because of an older store's
replay or error has ``sc_resp_error`` low.
A way reserved after that cycle is not evicted before the store has written it. Loads and probes never delay a store
commit. Refills, evictions and older stores can, and the bound holds with any traffic on them.

When a store is answered with replay, every younger store already accepted, and every store accepted in the cycle in
which that replay response is at the pins, is also answered with replay, in order, whatever its own line. Stores
accepted later are processed normally. The core must then probe the replayed store's line until the probe answers
hit, sending no store commit meanwhile, and then send the replayed stores again in their order. After a store answered
with ``sc_resp_error``, a probe of its line answers error for as long as the tag stays uncorrectable, so the core must
not wait for a hit then.

Stores to one word, or to words ``b`` and ``b+4`` of a line (which share a check entry), may follow each other in
consecutive cycles. The result is the same as if each store were written before the next one read, because a store
forwards its merged word and check entry to younger stores of the same set, bank and way.

A store with ``sc_mask`` = 8'hff writes the word outright, without checking the old word. Any other mask is a
read-modify-write. The old word is corrected first when it has a single-bit error, and the error is logged with source
store. When the old word has an uncorrectable error or is poisoned, the merged word is written back still poisoned and
the error is logged. A mask of 0 is a read-modify-write that changes no byte, so it rewrites the word corrected.

Misses, victims and refills
---------------------------

A lookup that misses is resolved in ``s3``. A lookup that gets an error response for an uncorrectable tag is not a
miss, and neither allocates nor merges. At most one new MSHR is allocated a cycle. When several requests in one
cycle need new MSHRs, the first in the order probe, load port 0, load port 1 that can be allocated is allocated. A
request for the same line as the one allocated in that cycle merges into it, under the merge rules of its kind. A
request for a different line that needs a new MSHR in that cycle is replayed.

An MSHR is one of three kinds. A load miss allocates a shared request. A probe miss on an absent line allocates a
unique request. A probe that finds its line in S or O allocates an upgrade, which is a unique request for the line in
its own way.

A miss on an absent line also needs a victim way. The miss is allocated in its ``s3``, and its victim is chosen in its
``s4``. Both decisions take the set's eligible ways as they stand in the miss's ``s2``. A way is eligible when it is
enabled in the way-disable mask that the core holds in that cycle, is not the way of an MSHR of the set (the victim of
a miss or the line of an upgrade), and has not been written by a refill's tag write within the exclusion time (see the
numbers table). The MSHRs whose ways are known in that cycle are those allocated for lookups accepted at least three
cycles before the miss. Each MSHR of the set allocated for a lookup accepted one or two cycles before the miss, of any
kind, counts as taking one more eligible way. A miss is allocated when the MSHR file has a free entry and the set's
eligible ways outnumber these recent MSHRs, and it is replayed otherwise. For example, with one enabled way, a miss is
replayed when a miss of another line of the set was allocated for a lookup accepted one or two cycles earlier, even
before that MSHR's victim is known. An upgrade needs no victim and is allocated whenever an entry is free.

The victim is an eligible way that no recent MSHR has taken, and an invalid one when the set has one. Otherwise it
is chosen by a pseudo-LRU tree of seven bits a set. Which invalid way, and which way the pseudo-LRU order picks, is not
part of this specification. The allocation count and the choice use the same mask, so a miss always finds a victim,
even when a new mask reaches the core between its ``s2`` and its ``s4``. A way with an outstanding upgrade is never
chosen as a victim.

From its choice until its refill writes the new tag, the victim way is reserved, and every lookup and store that hits it
is replayed. A lookup sees the reservation from its own ``s3`` when that is the miss's ``s4`` or later, which holds for
every lookup accepted one cycle or more after the miss, and still sees it in its ``s3`` when it read the tags before
the tag write. A store sees it when its compare is in the miss's ``s5`` or later. Because the wake-up pulse follows the
refill's tag write by the delay in the numbers table, a load or probe of the refilled line that is accepted in the
cycle of the pulse or in the eight cycles after it neither misses nor hits a reserved way.

A valid victim is evicted. A victim is valid when the allocating lookup found its way valid in the lookup's own tag
copy (state other than I in the probe tag copy, the valid bit in a load tag copy). An invalid victim runs no eviction at
all: it reserves no writeback line, reads nothing, takes no probe tag copy slot (so ``pr_ready`` does not drop for it)
and does not wait for writeback credits, and its refill is written as soon as its beats and the lines ahead of it
allow. A clean victim (S or E) leaves nothing. A dirty victim (M or O) is read into the writeback
buffer and leaves on the writeback channel. The eviction reads the victim's tag and state only once every store that
compared before the reservation and found the victim line in E or M has written its word and its state, so such a
store is always carried by the eviction. The eviction waits for no other store, in particular not for a store that is
replayed because of the reservation. The refill of a line is written once its victim's eviction is done. Beat 0 and
beat 1 are written in two consecutive cycles, and the tag and granted state are then written to all tag copies of the
way. The MSHR retires once every lookup that read the tags before the tag write has passed ``s3``, and the wake-up
pulse follows.

The retire window is seen at the pins as follows, where ``W`` is the cycle of the wake-up pulse and the tag write is
in ``W-4``. The load ports and the probe port accept nothing in ``W-5``. A load or probe of the line accepted in
``W-7`` or ``W-6`` that misses the line, or for a probe finds it without write permission, is replayed. One accepted
in ``W-8`` or earlier merges into the MSHR under the rules of its kind, and one accepted in ``W-4`` or later sees the
new tag and state. A probe of the line accepted in ``W-4`` or ``W-3`` that finds it in S or O is replayed.

For a shared request, the granted state (S, E, O or M) is written as given. For a unique request, L2 grants E or M and
that state is written. For an upgrade, the data beats are written only if the held line is in S. A line held in O keeps
its own data and ends in M whatever the grant, since its data is dirty. A line held in S ends in the granted state.

New-entry message
~~~~~~~~~~~~~~~~~

The MSHR directory beside the west ports sends every new MSHR to the miss engine in the east column as one message,
in the cycle after the miss's ``s4``. The message is not at the pins. It is given here because the miss engine acts on
these fields alone: the L2 request, the eviction and the refill of an MSHR follow from them.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Field
     - Width
     - Meaning
   * - ``alloc_valid``
     - 1
     - A new MSHR is sent in this cycle.
   * - ``alloc_id``
     - 4
     - MSHR index, sent later as ``l2_req_id``.
   * - ``alloc_line``
     - 42
     - Line address ``{ptag, set}``.
   * - ``alloc_unique``
     - 1
     - 1 for a probe's allocation (unique request or upgrade), 0 for a load miss (shared request).
   * - ``alloc_upgrade``
     - 1
     - The line is present in S or O, and ``alloc_way`` is its own way.
   * - ``alloc_held_dirty``
     - 1
     - With ``alloc_upgrade``, the line is held in O. Its refill data is dropped and it ends in M.
   * - ``alloc_way``
     - 3
     - The victim way, or for an upgrade the line's own way. The refill writes this way.
   * - ``alloc_victim_valid``
     - 1
     - The victim way holds a valid line, so an eviction runs. Always 0 for an upgrade.

An eviction runs exactly for messages with ``alloc_victim_valid`` high. Every other MSHR counts as evicted from the
cycle after its message arrives.

L2 protocol
-----------

Requests
~~~~~~~~

Each MSHR sends one request, with its index as ``l2_req_id``. Once ``l2_req_valid`` is high, it stays high with the
same address, kind and id until the cycle in which ``l2_req_ready`` is high. Requests of different MSHRs leave in any
order. The cache never requests a line while any beat of that line's writeback has not yet been at the pins.

Refill beats
~~~~~~~~~~~~

L2 answers each accepted request with exactly two beats carrying its id, beat 0 and then beat 1. Other cycles may
pass between the two beats, but no beat of another line comes between them. L2 sends data beats for every request,
upgrades included. ``l2_rf_grant`` is equal on both beats.

L2 sends a beat only while it holds a refill credit. It holds six credits at reset and when ``l2_link_up`` rises,
uses one for each beat, and gains one for each ``l2_rf_credit`` pulse, from the cycle after the pulse. The cache
returns one credit each time a beat leaves its refill buffer, whether the beat is written or, for an upgrade of a line
held in O, dropped. At most one credit returns a cycle. Once the victims of the line and of every line that arrived
before it are evicted, and while no store commit is in progress and no dirty victim is being read, both of the line's
credit pulses are at the pins within the credit return bound after its beat 1. Store commits and victim reads share
the banks with refill writes and can delay the credits by a few cycles. Without them, L2 can send a beat every cycle,
and a line refills in two cycles.

A word whose poison bit is set is stored poisoned, and any later read of it reports an uncorrectable error.

Writeback beats
~~~~~~~~~~~~~~~

A dirty victim leaves as beat 0 and then beat 1, both with the victim's line address, and no beat of another victim
comes between them. The cache sends a beat only while it holds a writeback credit. It holds four credits at reset and
when ``l2_link_up`` rises, uses one for each beat, and gains one for each ``l2_wb_credit`` pulse. L2 must return
writeback credits without waiting for refill credits or for any request. A word that has an uncorrectable error or is
poisoned leaves with its poison bit set. A word with a single-bit error leaves corrected, and the error is logged with
source victim.

L2 must handle requests and writebacks in the order in which they are at the pins, so a request for a line that
follows the line's writeback sees the written-back data.

Link
~~~~

``l2_link_up`` rises once the core logic is out of reset, the tag sweep is over and the way-disable mask has been
fetched. It falls when the core reset reaches the core logic. While it is low, L2 sends no refill beat and no
writeback credit, and it forgets every request of this cache, every incomplete writeback and every credit. When it
rises, both sides start from their reset credits. The cache ignores refill beats and writeback credits that arrive
while ``l2_link_up`` is low. A core reset alone is destructive, and the cache's contents are lost with its dirty
lines.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two loads to one bank in one cycle
     - Load port 0 is served. Load port 1 is replayed if it hits, even when both read the same word, and is handled as
       any miss if it misses.
   * - Two misses to one line in one cycle
     - One MSHR is allocated and both get a miss with its id. For a load and a probe, the MSHR is a unique request.
   * - Two misses to different new lines in one cycle
     - The first in the order probe, load port 0, load port 1 that can be allocated is allocated, and the others are
       replayed.
   * - Two misses to new lines of one set, accepted one or two cycles apart
     - The second is allocated only when the set's eligible ways, counted as in the section on misses, outnumber its
       recent MSHRs. With no other MSHR in the set it needs two eligible ways, and with one enabled way it is
       replayed.
   * - A miss, and one cycle later a probe of a line held in S or O in the same set
     - The probe is replayed when the miss's victim is the probe's way, and allocates an upgrade otherwise. With one
       enabled way holding the probed line, the probe is always replayed.
   * - A load and a store commit to one word
     - A load accepted after the store's acceptance cycle returns the new word or is replayed, never the old word. A
       load accepted in the store's acceptance cycle may see either. A store answered with replay changes nothing.
   * - A load and a refill in one set
     - A load that hits the reserved victim way is replayed. A load that hits another way is served. A load of the
       refilling line misses and merges into its MSHR before the retire window, is replayed in it, and hits after the
       wake-up pulse.
   * - A probe and a store commit in the same cycle
     - Both are accepted. The probe reads the probe tag copy first and ``pr_ready`` is low in the next cycle. A store
       never removes write permission, so the probe's answer is the same either way.
   * - A probe whose miss picks the store's line as victim
     - The store is either written before the eviction reads the line, which then carries the store's data, or
       answered with replay.
   * - A miss and the writeback of the same line
     - A lookup of a line still in the writeback buffer is replayed. The line's new request is at the pins only after
       its last writeback beat.
   * - An upgrade from S
     - The probe gets a miss. Loads keep hitting the line in S. A load accepted before the tag write may return the
       held word or the refill's. The refill data is written over the line, which ends in E or M as granted, and the
       probe that follows the wake-up hits.
   * - An upgrade from O
     - The probe gets a miss. The refill data is dropped, the line keeps its dirty data and ends in M, and the probe
       that follows the wake-up hits.
   * - A kill in ``s1`` or in ``s2``
     - No response, no MSHR. A request of the other port for the same line is handled as if the killed one had not
       been sent. A killed load of port 0 still takes its bank, so a load of port 1 in that bank is replayed if it
       hits.
   * - Way disable written while misses are outstanding
     - Allocations made before the new mask reaches the core may still fill a way that it disables. Later allocations
       follow the new mask. Lines already in a disabled way keep hitting and are written by stores.
   * - A store to a line whose way is chosen as a victim
     - A store whose compare falls in a cycle in which the way is reserved is replayed. A store that compared
       earlier is written before the eviction reads the line, which then carries the store's data.
   * - An uncorrectable tag in one copy of a way, and lookups of its set through that copy and another
     - The lookups through the damaged copy end in error and allocate nothing. A lookup through another copy is
       served as usual and may choose the damaged way as its victim. The eviction then reads the probe tag copy:
       when that copy is sound, the line is written back if dirty, and when it is damaged, the victim is lost. The
       refill's tag write repairs the entry in all copies.

ECC
---

A data word has eight SEC-DED check bits (72,64, Hsiao). A tag entry has seven check bits over a 39-bit payload
``p``: ``{tag, state}`` in the probe tag copy and ``{tag, valid, 2'b00}`` in the load tag copies, so ``p[38:3]`` is
``tag[35:0]`` and ``p[2:0]`` the state, or the valid bit in ``p[2]``. The two zero bits of a load copy are not stored
and read as 0. Every read corrects a single-bit error before the data is used. The stored copy is not rewritten, so
each later read finds the error again. A poisoned word is stored with the check byte of its data XOR 8'h03, a double
error that every read reports as uncorrectable.

Codes
~~~~~

Each check bit is the XOR of the payload bits listed in its row. The column of a payload bit is the set of check bits
whose rows contain it. Every tag column has weight 3 or 5 (``p[3:0]`` weight 5, ``p[38:4]`` the 35 columns of weight
3), every data column too (``data[55:0]`` weight 3, ``data[63:56]`` weight 5), and no two columns are equal.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check bit
     - Tag payload bits
   * - 0
     - p[18:2, 0]
   * - 1
     - p[28:19, 8:2, 0]
   * - 2
     - p[34:29, 22:19, 12:9, 4, 3, 1, 0]
   * - 3
     - p[37:35, 31:29, 25:23, 19, 15:13, 9, 5, 3, 1, 0]
   * - 4
     - p[38, 36, 35, 33, 32, 29, 27, 26, 23, 20, 17, 16, 13, 10, 6, 2:0]
   * - 5
     - p[38, 37, 35, 34, 32, 30, 28, 26, 24, 21, 18, 16, 14, 11, 7, 2, 1]
   * - 6
     - p[38:36, 34, 33, 31, 28, 27, 25, 22, 18, 17, 15, 12, 8, 3:1]

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Check bit
     - Data bits
   * - 0
     - data[63:60, 56, 20:0]
   * - 1
     - data[63:61, 57, 56, 35:21, 5:0]
   * - 2
     - data[63, 62, 58:56, 45:36, 25:21, 10:6, 0]
   * - 3
     - data[63, 59:56, 51:46, 39:36, 29:26, 21, 14:11, 6, 1]
   * - 4
     - data[60:56, 54:52, 48:46, 42:40, 36, 32:30, 26, 22, 17:15, 11, 7, 2]
   * - 5
     - data[61:57, 55, 53, 52, 50, 49, 46, 44, 43, 40, 37, 34, 33, 30, 27, 23, 19, 18, 15, 12, 8, 3]
   * - 6
     - data[62:58, 55, 54, 52, 51, 49, 47, 45, 43, 41, 38, 35, 33, 31, 28, 24, 20, 18, 16, 13, 9, 4]
   * - 7
     - data[63:59, 55:53, 51, 50, 48, 45, 44, 42, 39, 35, 34, 32, 29, 25, 20, 19, 17, 14, 10, 5]

A read recomputes the check bits from the payload as read, and the syndrome is their XOR with the check bits as read.
The decoder then acts as follows, for tags and data alike:

* Syndrome 0: no error.
* Syndrome equal to the column of a payload bit: that bit is inverted, and the error is corrected.
* Syndrome with one bit set: that check bit was wrong, the payload is used as read, and the error is corrected.
* Any other syndrome: the payload is used as read, and the error is uncorrectable.

Several flips in one entry or word therefore end as below. Error injection flips check bits only.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Flips
     - In check bits only
     - In payload bits only
   * - 1
     - corrected, payload unchanged
     - corrected
   * - 2
     - uncorrectable
     - uncorrectable
   * - 3
     - reported corrected, and the one payload bit whose column equals the three flipped check bits is inverted
       (a bit of ``p[38:4]`` or ``data[55:0]``)
     - reported corrected and wrong when the syndrome equals a column or has one bit set, else uncorrectable
   * - 4
     - uncorrectable
     - uncorrectable, or no error seen when the four columns XOR to 0

Paths
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Path (log source)
     - Single-bit error
     - Uncorrectable error or poison
   * - Load hit (load)
     - hit with the corrected word
     - error response
   * - Store read-modify-write (store)
     - the corrected word is merged
     - the merged word is written poisoned
   * - Dirty victim (victim)
     - the corrected word leaves
     - the word leaves with its poison bit set
   * - Tag read of a lookup (tag)
     - corrected before the compare
     - error response, nothing allocated (see below)
   * - Tag read of an eviction (tag)
     - corrected before the state is used
     - victim lost, nothing written back (see below)

Uncorrectable tags
~~~~~~~~~~~~~~~~~~

An uncorrectable tag entry may hold any tag and state, so no lookup can tell whether its line is present. Every
lookup reads its set in all ways: a load in its own port's tag copy, a probe and a store commit in the probe tag copy.
When that read finds an uncorrectable entry in any way of the set, whatever line the entry holds and whether or not
another way hits:

* a load gets the error response (``resp_hit`` and ``resp_error`` high, ``resp_data`` undefined),
* a probe gets ``pr_resp_error``,
* a store commit is answered with replay and ``sc_resp_error``, is not written, and younger stores are replayed as
  after any replay,
* nothing is allocated and nothing merges: no MSHR, no L2 request, no victim and no refill, and the pseudo-LRU state
  is not updated,
* the error is logged with source tag, like every tag error.

A killed lookup gets no response, as always. The same entry is found again by every later lookup of the set through the
same copy, until a refill writes that way or a core reset sweeps the tags. A lookup through another copy sees only
that copy's entries, so it can still miss, allocate and choose the damaged way as its victim.

An eviction reads its victim's tag and state in the probe tag copy. When that entry is uncorrectable, the victim's
address and dirtiness are unknown. Nothing is written back, no writeback line is kept, the victim is lost, and the
refill then goes ahead as for a clean victim. The error is an uncorrectable event with source tag and the victim's
set and way, logged and counted under the rules below, and it sets ``ECC_STATUS[3]`` (victim lost) in any case.

A tag flip that was written as a single-bit error is corrected on every read and changes nothing else. Three check-bit
flips change one tag bit silently, so the entry then matches another line.

Every error found is an event for the log. A data error is an event when a load hit delivers the word, a store reads
it or a victim read uses it. Whether a killed or replayed request logs an error that it met is free. A tag error is an
event for each tag copy read of a lookup, in every way. At most one event is taken a cycle. An uncorrectable error is
taken ahead of a corrected one in the same cycle, and the choice among errors of one kind is free. Events not taken
are neither logged nor counted.

The log holds one error. A corrected error is recorded only while nothing is logged. An uncorrectable error is recorded
while nothing or a corrected error is logged, and replaces the corrected one. Every event after the first recorded one
sets overflow, and every event taken is counted. An event reaches the registers within the register crossing bound.

Registers
---------

The registers are 32 bits wide, at offsets within the cache's 4 KB AHB-Lite window, in the fabric clock domain.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 14 22

   * - Offset
     - Name
     - Fields
     - Access
     - Reset
   * - 0x00
     - WAY_DISABLE
     - [7:0] disable mask, one bit a way
     - rw
     - 0x0000_0000
   * - 0x04
     - ECC_STATUS
     - [0] corrected error logged, [1] uncorrectable error logged, [2] overflow, [3] victim lost, [5:4] source
       (0 load, 1 store, 2 victim, 3 tag)
     - [3:0] w1c, [5:4] ro
     - 0x0000_0000
   * - 0x08
     - ECC_ADDR
     - [8:0] set and word ``{set, word}`` (word 0 for a tag error), [18:16] way
     - ro
     - 0x0000_0000
   * - 0x0C
     - ECC_SYNDROME
     - [7:0] syndrome of a data error (0 for a tag error)
     - ro
     - 0x0000_0000
   * - 0x10
     - ECC_COUNT
     - [15:0] corrected count, [31:16] uncorrectable count
     - ro, any write clears both
     - 0x0000_0000
   * - 0x14
     - ERR_INJECT
     - [7:0] data check-bit flip mask, [14:8] tag check-bit flip mask, [16] arm data, [17] arm tag, [18] spare the
       load tag copies, [19] spare the probe tag copy
     - rw, [17:16] clear when used
     - 0x0000_0000
   * - 0x18
     - STATUS
     - [0] core ready, [11:8] number of ways
     - ro
     - ``WAYS`` in [11:8], [0] 0 until the core is ready

Bits not listed read 0, and writes to them are ignored. Offsets from 0x1C to 0xFFC read 0 and ignore writes. Writes to
read-only fields are ignored.

Bus behaviour
~~~~~~~~~~~~~

A transfer (``htrans`` NONSEQ or SEQ, with ``hsel`` and ``hready`` high) of size word at an aligned offset is
answered OKAY with at most one wait state. A transfer with ``hsize`` other than 2, or with ``haddr[1:0]`` other than 0,
is answered with the two-cycle ERROR response and has no effect. IDLE and BUSY get a zero-wait OKAY. A read returns the
register's value after every earlier write, including a write in the directly preceding transfer.

Fields
~~~~~~

``WAY_DISABLE``. Bits at and above ``WAYS`` read 0. A write that would set every bit from 0 to ``WAYS-1`` stores bit 0
as 0, so way 0 stays enabled, and the register reads back as stored. The mask reaches the core within the register
crossing bound and affects only victim choice. A disabled way keeps its lines, which keep hitting, take stores and are
written back when a later mask enables the way again and it is chosen as a victim.

``ECC_STATUS``, ``ECC_ADDR`` and ``ECC_SYNDROME`` describe the logged error. Bits 1:0 of ``ECC_STATUS`` are never both
set. Bit 3 is set when an eviction finds its victim's tag uncorrectable and the victim is lost (see the section on
uncorrectable tags), whatever the log holds, and reaches the register within the register crossing bound. Writing 1 to
any of bits 3:0 clears that bit, and once bits 1:0 are both clear the next event is recorded as the
first. The source, address and syndrome keep their values until another error is recorded. For a single-bit error in
check bit ``i`` of a data word, the syndrome has only bit ``i`` set. A tag error records syndrome 0, because a way
reports only whether its tag was corrected or uncorrectable: a syndrome for each of its three tag copies would add 21
pins to an edge that is already full.

``ECC_COUNT`` counts the events taken, corrected and uncorrectable apart. Each count stops at 0xFFFF.

``ERR_INJECT``. An armed data flip is applied to the next write of a word's check byte by a refill that writes data
(the check byte of word 0 of the line) or by a store commit (the check byte of the stored word), whichever comes first.
An armed tag flip is applied to the check bits of the next refill's tag write in that refill's way, in every tag copy
that bit 18 or 19 does not spare. With both clear, all three copies take the flip. Bit 18 spares both load tag copies
together, because they share one check-bit write in the way. The stored check bits are then the correct ones XOR the
mask, so a mask with one, two or three bits set stores a single, double or triple error in the tag entry of the
refilled line (see the section on codes for their outcomes). With both bits set, the refill still uses the arming and
stores no flip. Each arm bit clears itself when its flip has been applied. A write
that clears an arm bit disarms it, and a write in the crossing time of a use may or may not disarm it first. An
injection that stays armed through a core reset applies to the first qualifying write after it.

``STATUS[0]`` is 1 once the core logic is out of reset, the tag sweep is over and the mask has been fetched.

Resets
------

Each reset is asynchronous at its pin and synchronized in its own domain. A domain's logic is reset from at most the
third rising edge of its clock after the assertion at the pin until the fourth or fifth edge after the release, and the
clock must run meanwhile. The ways register the core reset once more, so their logic is reset one edge later and
leaves reset one edge later, which the ports do not show. Until a domain's logic is reset, its outputs are undefined:
after power-up they are valid from the third rising edge of the domain's clock after the reset is asserted. With
``scan_mode`` high, each reset is taken straight from its pin.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset clears every MSHR, both buffers, the store queue and every request in flight. Requests that were
accepted before it reached the core logic get no response. ``ld0_ready``, ``ld1_ready``, ``pr_ready``, ``sc_ready``,
``l2_link_up`` and every response and L2 valid output are low while the core logic is in reset. After the release, a
sweep writes every tag entry of every copy of every way as invalid with correct check bits, and the way-disable mask
is fetched from the fabric registers. The core ports and ``l2_link_up`` go high once both are done, within the bound
in the numbers table when the fabric logic is out of reset by then. A load, probe or store offered in the first cycle
in which its ready is high is served, and misses normally. The cache is empty afterwards.

The fabric registers keep their values through a core reset. ``STATUS[0]`` reads 0 from the register crossing bound
after the assertion of ``rst_n`` until the core is ready again.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The fabric reset returns every register to its reset value, clears the ECC log and counts, and disarms any injection.
The core keeps running with the mask that it holds, and its ports stay ready. A ``WAY_DISABLE`` write that is still
crossing when ``hresetn`` is asserted may or may not reach the core, and the core may take the reset mask before the
fabric logic is out of reset. Once the fabric logic is out of reset, the core fetches the mask again, which is then
all enabled, within the register crossing bound. Errors found while the fabric logic is in reset may be lost.

While the fabric logic is in reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, as AHB-Lite requires of a
slave in reset, and the cache performs no transfer. The fabric must therefore start no transfer to the cache earlier
than the time given in the numbers table after the release of ``hresetn``. A transfer whose address phase is in the
first cycle after that time is served normally.

Both resets
~~~~~~~~~~~

When both resets are asserted, ``rst_n`` must stay asserted for at least three fabric-clock cycles after ``hresetn``
is asserted. The core ports and ``l2_link_up`` then stay low after the core reset's release until the fabric logic is
out of reset and the mask has been fetched.

Scan and test
-------------

In functional mode, ``scan_mode`` and ``scan_en`` are low. In scan shift, both clocks run at 100 MHz, ``scan_en`` is
high and every flop except the synchronizer flops is on one of the ``SCAN_CHAINS`` chains. Each chain holds flops of
one clock domain only.
