Protocol models
===============

Two Murphi models check the miss, refill and store commit protocol of the cache before its RTL. The message model,
``model/l1d_messages.m``, takes the cache and L2 one message at a time: requests, refill beats with their grants,
victims, credits and the link reset. The pipeline model, ``model/l1d_pipeline.m``, takes the lookup, store commit,
eviction and refill pipelines cycle by cycle, with the tag table, the MSHR file and its reservations, the store
commit queue, the refill and writeback buffers, and the stalls and bypasses of the interface specification. Both
check ownership, data, order and deadlock. A state that a message does not expect is an error.

Each rule that guards a hazard has a constant named ``FIX_...``. With the constant set to false the model must fail,
and the trace of that failure is a testbench case (see Counterexamples). The models are checked by the Debian package
``rumur``, whose C is compiled with ``cc -O2 -mcx16`` and run on two threads. ``make model`` runs every model as
specified, and then every rule whose removal the models show, switched off one at a time. It fails when a model as
specified finds an error, when a run takes more than five minutes, or when a rule switched off does not fail in the
expected way. Deadlock is checked by each model's liveness property, so the verifier's own deadlock detection is off.
Sources, verifiers, logs and traces go to ``build/model/``. The target is not part of CI.

Message model
-------------

The model holds one set of two ways, three lines, two MSHRs, a writeback buffer of two lines, and credits of one
line (two beats) in each direction, so that every wait for a credit is reached. Messages are taken in the order they
leave their sender, and the model delivers each one in the step that sends it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Agent
     - State and steps
   * - cache
     - Per way a MOESI state, a line and the data version. Per MSHR the line, kind (shared, unique, upgrade), way,
       eviction state, whether its request has left, beats received, grant and data. Writeback buffer lines, refill
       buffer, writeback credits, ``l2_link_up``, way-disable mask. Steps: allocate, send request, evict, send victim
       beat, receive refill beat, write refill, core reset.
   * - core
     - Load hit (checks the data), store hit in E or M (new data version, state M), probe upgrade, load miss, probe
       miss, way-disable change (never all ways), one core reset a run, and stopping (quiet).
   * - L2
     - Per line a data version, or none once it has granted O or M, since the cache then holds the only valid copy.
       Per request id the line and kind. Refill credits, the half-received victim, its view of the link. Steps: send
       beat 0 with any legal grant (S, E, O or M for shared, E or M for unique and upgrade), send beat 1, return a
       writeback credit, forget everything once it sees the link low.

These receptions are errors: beat 0 while a line's beat 1 is due, beat 0 for an id with no request outstanding or
with beats already received, a shared grant (S or O) to a unique request or an upgrade, beat 1 without its beat 0, a
refill beat beyond the buffer, a request on an id that L2 still holds, victim beat 0 while beat 1 is due, victim beat
1 without its beat 0, and a writeback credit beyond the reset count.

Properties, checked in every state while the link is up:

* a line is in at most one way, and has at most one MSHR;
* a valid way holds the latest data of its own line, and every load hit returns it;
* a line held in S or E matches L2, except while an upgrade of it is outstanding;
* no dirty data is lost: the latest data of every line is in a way, the writeback buffer, a half-received victim,
  received refill beats, or L2;
* refill and writeback credits are conserved;
* once the core is quiet, every request completes and every buffer empties (liveness).

The message model leaves out the cycle timing and the replay causes that depend on it, kills, ECC and poison, the
store commit queue, and the exclusion of a refilled way from victim choice. It allows one core reset a run.

Pipeline model
--------------

The pipeline model holds one set of two ways, two lines, two MSHRs, one load port, the probe port, the store commit
port with its queue of two, and a writeback buffer of one line. A line is one 64-bit word made of two fields that
stand for words ``b`` and ``b+4`` of one bank, which share a check entry, and equally for the bytes of a partial store.
Beat 0 carries the first field and beat 1 the second. Every cycle the core may offer a load of either line when it
has no load in flight, a probe for its oldest store that needs one, and its next store. L2 may send a line's beat 0 with any legal grant in any cycle, and beat 1 follows in the next
cycle. A victim line leaves whenever L2 returns credits. The core follows the retry rules of the interface
specification: it probes each store until the probe hits, waits for the wake-up after a probe miss, sends stores in
program order, and after a store replay sends nothing until every answer is in, then probes again.

The model takes these cycles. They are the ones the RTL must have, or the model must be changed with it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Cycles
   * - lookup
     - ``s0`` accepted. ``s1`` tag copy, probe copy or bank read in every way; a load loses its bank to every user
       from the top. ``s2`` line address compared with the MSHRs and with every store in the queue, from registered
       state. ``s3`` hit, replay, merge or allocation; the MSHR allocated in the previous cycle is bypassed to the
       compare, and a probe also sees the victim chosen in the same cycle. ``s4`` victim choice; probe answer at the
       pins. ``s5`` load answer at the pins.
   * - store commit
     - Accepted, then issued once its read and write cycles are free. Read of the probe copy and of the word in every
       way two cycles after issue, at the earliest two cycles after acceptance. Compare in the next cycle, against
       permission and the reservations of that cycle. Merge four cycles later, with forwarding. Write, E to M state
       write and answer at the pins six cycles after the read.
   * - eviction
     - Started when a writeback line is free and no store that has passed its compare will still write the
       victim's way; the writeback line is reserved at the start. Probe copy read two cycles later. If the victim is
       dirty, its two halves are read three and four cycles after that.
   * - refill
     - Started, in the order the lines arrived, once both beats are in the buffer and the eviction is done. Beat 0
       written two cycles later, beat 1 in the next cycle, then the tag and state. The retire window starts with
       the tag write and lasts until the MSHR retires, three cycles after it. The wake-up pulse is at the pins four
       cycles after the tag write. The victim's reservation covers lookups whose ``s3`` is in the cycle after the
       tag write, since they read the tags before it.
   * - probe copy and banks
     - Every user other than a lookup books its cycles at least two cycles ahead: store read and write, eviction
       read, victim reads, refill writes and tag write. ``pr_ready`` is low in the cycle before every such use of the
       probe copy and ``ld0_ready`` in the cycle before a tag write. The refill write bus carries one line at a time.

The full model is too large for five minutes, so it is checked in three configurations. Pseudo-LRU is replaced by a
free choice among the eligible ways, which covers every order.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - ``CONFIG``
     - Size
     - Checks
   * - 1, misses
     - store queue of one and one store held by the core, one field a line, loads one at a time, no limit on the
       number of requests or mask changes
     - allocation, merging, victim choice, reservations, evictions, refills, upgrades, retire window, way disable
   * - 2, stores
     - store queue of two, two fields a line, two loads, two stores and one mask change a run
     - forwarding, load after store, replay of younger stores, stores against evictions and upgrades
   * - 3, draining
     - store queue of two, one field a line, one load, two stores and one mask change a run; the core may stop
     - liveness: once the core stops, every store commits and every MSHR retires

Properties, checked every cycle: a line is in at most one way and has at most one MSHR; a valid way that is not being
refilled holds the line's current value; a line in S or E matches L2; no dirty data is lost; the probe copy has one
user a cycle and a bank one user from the top a cycle; a load hit returns the line's current value and every store
accepted before it; a store writes only a line held in E or M and keeps every earlier store; stores are written in
program order; an allocated miss always finds a victim; no miss or probe answer names an MSHR whose wake-up has
already been at the pins; stores are answered in order.

The pipeline model leaves out load port 1 (its bank priority below port 0 is the only difference), kills, ECC and
poison, refill and writeback credits (a refill buffer of six beats never fills with two MSHRs), gaps between the
two beats of a line, more than one load in flight, the store response bound, and throughput. With two lines an
upgrade's way cannot be the victim of another miss, so that hazard is checked in the message model, which has three.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 34

   * - Run
     - States
     - Seconds
     - Result
   * - message model
     - 4,644,644
     - 200
     - pass
   * - pipeline model, misses
     - 2,622,889
     - 70
     - pass
   * - pipeline model, stores
     - 5,321,644
     - 123
     - pass
   * - pipeline model, draining
     - 453,843
     - 76
     - pass
   * - ``pipeline-recent`` (misses, exclusion off)
     - 2,622,889
     - 68
     - pass
   * - ``pipeline-retire-window`` (misses, window off)
     - 2,622,889
     - 65
     - pass

Times are on two threads of the shared build machine and include the liveness proof. Generating the C of the
pipeline model takes about two minutes more for each run, and the whole target about 50 minutes. The pipeline figures
are those of the model aligned with the RTL (see Decisions and the RTL). The message model was not changed, and its
figures are from its earlier run.

Every rule switched off fails as follows, except the refilled way's exclusion and the retire window, whose runs
(``pipeline-recent``, ``pipeline-retire-window``) pass with the RTL's retire timing and are kept as runs that must
pass. A step is a message or a cycle, and the steps of a liveness failure lead to a state from which the model cannot
drain.

.. list-table::
   :header-rows: 1
   :widths: 32 50 9 9

   * - Run (rule off)
     - Check that fails
     - Steps
     - States
   * - ``messages-upgrade-victim``
     - no dirty data is lost
     - 24
     - 140,022
   * - ``messages-upgrade-owned``
     - a clean line matches L2
     - 12
     - 2,483
   * - ``messages-alloc-count``
     - everything drains once the core is quiet
     - 51
     - 2,869,516
   * - ``messages-wb-reserve``
     - no dirty data is lost
     - 21
     - 207,821
   * - ``messages-wb-hold``
     - a valid way holds the latest data of its own line
     - 21
     - 277,957
   * - ``messages-link-drop``
     - beat 0 for an id with no request outstanding
     - 6
     - 46
   * - ``pipeline-upgrade-owned``
     - a clean line matches L2
     - 29
     - 369,173
   * - ``pipeline-alloc-bypass``
     - a line has at most one entry
     - 9
     - 65
   * - ``pipeline-mask``
     - an allocated miss finds no victim
     - 10
     - 340
   * - ``pipeline-upgrade-choosing``
     - no dirty data is lost
     - 34
     - 390,703
   * - ``pipeline-alloc-count``
     - an allocated miss finds no victim
     - 9
     - 76
   * - ``pipeline-replay-younger``
     - a younger store is written while an older one waits for replay
     - 49
     - 752,259
   * - ``pipeline-store-forward``
     - a store write loses an earlier store
     - 46
     - 166,701
   * - ``pipeline-load-after-store``
     - a load misses a store accepted before it
     - 28
     - 1,650,949
   * - ``pipeline-evict-after-store``
     - no dirty data is lost
     - 50
     - 220,585
   * - ``pipeline-store-retry``
     - everything drains once the core is quiet
     - 34
     - 357,789

Decisions
---------

These decisions were made to close the models, and the specification must state each of them.

.. list-table::
   :header-rows: 1
   :widths: 5 65 30

   * - Id
     - Decision
     - Shown by
   * - D1
     - L2 takes the cache's requests and victim beats in the order they leave the cache. Otherwise a request held
       until its line's last victim beat has left can still be served from L2's old copy.
     - message model, where it is assumed
   * - D2
     - While ``l2_link_up`` is low the cache ignores ``l2_rf_valid`` and ``l2_wb_credit``, and L2 drops a
       half-received victim with the rest of its state. L2 must have forgotten the cache before the link rises.
     - ``messages-link-drop``
   * - D3
     - A miss is allocated only while its set has more eligible ways (enabled, outside their exclusion time and not
       held by an MSHR whose way is known) than MSHRs still waiting for their victim choice, the one allocated in
       the previous cycle included. An upgrade needs only a free entry. A test of "the set has an eligible way"
       from registered state is not enough, because the victim of the previous cycle's allocation is chosen in the
       same cycle.
     - ``pipeline-alloc-count``, ``messages-alloc-count``
   * - D4
     - The victim is chosen in ``s4`` with the way-disable mask of the allocation's ``s3``.
     - ``pipeline-mask``
   * - D5
     - A probe whose way is the victim chosen in the cycle of its ``s3`` is replayed and allocates no upgrade, since
       that choice cannot see the new upgrade. An upgrade of any other way is allocated.
     - ``pipeline-upgrade-choosing``
   * - D6
     - A way written by a refill's tag write stays out of victim choice and out of the allocation count for at least
       the cycle after the tag write, so that a miss that read the valid vector before the tag write cannot take the
       refilled way as invalid. With the retire timing of D7 the MSHR keeps its own way out of choice until it
       retires, which covers this case. The specification's 16 cycles remain, against two lines of one enabled way
       evicting each other, which the model does not check.
     - not needed in the model: ``pipeline-recent`` passes
   * - D7
     - The retire window starts with the tag write, the MSHR retires three cycles later, and the wake-up pulse is at
       the pins four cycles after the tag write. A lookup whose ``s3`` falls in the window is replayed. With this
       timing a lookup that merged in the window would still be answered before the pulse, and a lookup that reads
       the tags after the tag write hits, so the window is not needed in the model. The RTL has it and the
       specification states it.
     - not needed in the model: ``pipeline-retire-window`` passes
   * - D8
     - The ``s2`` compare uses registered MSHR state, and ``s3`` also compares with the MSHR allocated in the
       previous cycle.
     - ``pipeline-alloc-bypass``
   * - D9
     - When a probe and a load in ``s3`` miss the same absent line, one unique request is allocated and both merge
       into it. For different lines the probe is allocated first.
     - pipeline model, as specified
   * - D10
     - A store checks permission and reservation in its compare cycle. An eviction starts only when no store that
       has passed its compare will still write the victim's way, so a store that compared before the reservation
       writes before the eviction reads the probe copy. A store that compares later is replayed and is not waited
       for.
     - ``pipeline-evict-after-store``
   * - D11
     - A store keeps its merged word and check entry for younger stores to the same set, bank and way for four
       cycles after its write, and hands it directly to a younger store that merges in the cycle of its write.
     - ``pipeline-store-forward``
   * - D12
     - A store answered with replay marks every younger store in the queue from its compare cycle, and every store
       accepted up to the cycle in which its answer is at the pins.
     - ``pipeline-replay-younger``
   * - D13
     - A load compares its word with every store in the queue in ``s2`` and is replayed on a match.
     - ``pipeline-load-after-store``
   * - D14
     - After a store replay the core probes the line until the probe hits, and a probe never merges into a shared
       request.
     - ``pipeline-store-retry``
   * - D15
     - An eviction reserves its writeback line when it starts, and a request for a line in the writeback buffer is
       held until the line's last beat has left, while lookups of that line are replayed.
     - ``messages-wb-reserve``, ``messages-wb-hold``
   * - D16
     - L2 is assumed to drop its copy of a line when it grants O or M, so every dirty line is owned by the cache.
     - both models, where it is assumed

With the timing above, four rules are never needed, and the models pass with them switched off: a load hit on a
reserved way would return correct data, since the refill's beat writes take the bank and ``ld0_ready`` drops before
the tag write; in the pipeline model with two lines no upgrade's way can be another miss's victim; the exclusion of a
refilled way (D6); and the retire window (D7). All four stay in the specification and in the RTL.

Decisions and the RTL
~~~~~~~~~~~~~~~~~~~~~

The RTL of the top was checked against the decisions that concern its pipeline. Where the RTL holds a decision in a
form that differs from the model's, the model was changed to the RTL's form, and every pipeline run was repeated
with it (see Results).

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Id
     - In the RTL
     - Model
   * - D3
     - Holds. In a lookup's ``s2`` the directory counts the set's ways that are enabled, outside their exclusion
       time and not held by an MSHR, and allocates in ``s3`` only when they outnumber the set's MSHRs allocated in
       the two cycles before, whose ways that count cannot see yet (``l1d_mshr_match``). An MSHR whose way is
       disabled or recent is not counted twice, so the RTL allocates in a few cases that a plain count of MSHRs
       would replay, and never without a way.
     - aligned: eligible ways not held against MSHRs still choosing
   * - D4
     - Holds, one cycle earlier. The mask is sampled with the eligible ways in ``s2``, and that one sample decides
       both the allocation count and the victim choice in ``s4``, which takes the registered candidates.
     - unchanged, the same rule
   * - D5
     - Holds in a narrower form. In a probe's ``s3`` the victim chosen in the same cycle counts as reserved, so the
       probe is replayed only when its way is that victim. An upgrade of another way is allocated, and the choices
       of the next two cycles skip its way through the choice history (``l1d_victim_select``) until the directory
       holds it.
     - aligned to the RTL's form
   * - D6
     - Holds, with 16 cycles from the tag write. The MSHR keeps its way out of choice until it retires.
     - unchanged
   * - D7
     - Differed. Merges stop with the tag write, the MSHR retires three cycles later and the wake-up pulse is four
       cycles after the tag write (``l1d_mshr_dir``).
     - aligned to the RTL
   * - D10
     - Differed. The eviction waits only for stores of its set and way that have passed the reservation check and
       will write, in the store stages from the permission check to the write (``l1d_slot_sched``). A store that
       checks later finds the way reserved, because the eviction can start no earlier than four cycles after its
       victim is chosen, and is replayed.
     - aligned to the RTL

In D7 and D10 the model follows the RTL rather than the reverse. The four-cycle wake-up is within the interface
specification's numbers, and a shorter one would only save two cycles of miss latency that no requirement asks for,
while moving the retire of every MSHR against the exclusion table that follows it. The narrower wait of D10 keeps
the store response bound. A wait for every store of the set, with the set's queued stores in turn held while the
eviction waited, delayed store responses past that bound in the testbench's random and one-set runs. D3 and D5 were
aligned as well, since the model's rules were broader than the RTL's and the model must check the rule that the RTL
implements.

Counterexamples
---------------

Each case below is the trace of a rule switched off, shortened to the steps that matter. Lines ``A``, ``B`` and
``C`` are lines of one set. A case with one enabled way uses a way-disable mask that leaves one way of the set
enabled. Cycle numbers are counted from the first request of the case. The retire window and the refilled way's
exclusion have no case, since the model finds none with the RTL's retire timing.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Case (run)
     - Initial state and sequence
     - Failure without the rule, and the outcome with it
   * - upgrade way as victim (``messages-upgrade-victim``)
     - Two enabled ways. Load ``A``, granted M. Load ``B``, granted S. Probe ``B``: upgrade, L2 holds the grant.
       Load ``C`` misses.
     - Without it, ``C`` takes ``B``'s way, the upgrade's grant M then writes ``B`` as M over that way, and ``C``'s
       refill overwrites it: ``B``'s data is lost. With it, ``C`` takes ``A``'s way and ``A`` is written back.
   * - upgrade from O granted E (``messages-upgrade-owned``, ``pipeline-upgrade-owned``)
     - Load ``A``, L2 grants O. Probe ``A``: upgrade, L2 grants E.
     - Without it, ``A`` ends in E while L2 holds no valid copy, and a later eviction drops it silently. With it,
       ``A`` ends in M, keeps its data and is written back when evicted.
   * - miss with no way left (``messages-alloc-count``)
     - One enabled way. Load ``A``, granted S. Probe ``A``: upgrade, L2 holds its grant. Load ``B``.
     - Without it, ``B`` is allocated with no way, its refill fills the refill buffer and waits for a way, and the
       upgrade's beats wait for credits: deadlock. With it, ``B`` is replayed and makes no request.
   * - victim with the writeback buffer full (``messages-wb-reserve``)
     - One enabled way, writeback credits held by L2. Load ``A``, store to it. Load ``B`` (``A`` evicted dirty), L2
       grants O. Load ``C`` (``B`` evicted dirty).
     - Without it, the second dirty victim is read with no writeback line free and lost. With it, the eviction
       waits for a free line, and the refill waits for the eviction.
   * - request ahead of its own writeback (``messages-wb-hold``)
     - One enabled way, writeback credits held by L2. Load ``C``, L2 grants O. Load ``B`` (``C`` evicted dirty).
       Load ``C`` again.
     - Without it, the request for ``C`` leaves before ``C``'s victim beats and L2 returns its old copy. With it,
       the load is replayed and the request leaves only after the last victim beat.
   * - beat after a core reset (``messages-link-drop``)
     - Load ``A``, its request at the pins. Core reset. L2 sends beat 0 before it sees ``l2_link_up`` low.
     - Without it, the beat is taken for an id with no request. With it, the beat is ignored, and after the link
       rises both sides start from 6 refill and 4 writeback credits.
   * - two allocations for one line (``pipeline-alloc-bypass``)
     - ``A`` absent. Load ``A`` in cycle 0, probe ``A`` in cycle 1.
     - Without it, the load allocates a shared request in cycle 3 and the probe, whose ``s2`` compare missed it,
       allocates a unique request in cycle 4. With it, the probe is replayed, since it never merges into a shared
       request. The reverse order (probe first) makes the load merge into the unique request.
   * - mask written between allocation and victim choice (``pipeline-mask``)
     - Two enabled ways, both invalid. Probe ``A`` in cycle 0, load ``B`` in cycle 2, and a mask that disables the
       second way reaching the core in cycle 6.
     - Without it, the load's miss was allocated with the second way enabled and finds no victim in ``s4``. With it,
       it takes the second way, which the new mask then keeps out of later allocations.
   * - upgrade during a victim choice (``pipeline-upgrade-choosing``)
     - One enabled way, ``A`` in it in S. Load ``B`` in cycle 0, probe ``A`` in cycle 1.
     - Without it, ``B``'s victim is ``A``'s way and the probe allocates an upgrade of ``A`` in the same cycle. The
       upgrade's grant M makes ``A`` dirty, and ``B``'s refill overwrites it. With it, the probe is replayed.
   * - two misses in consecutive cycles (``pipeline-alloc-count``)
     - One enabled way, invalid. Load ``B`` in cycle 0, probe ``A`` in cycle 1.
     - Without it, both are allocated because the way is not yet reserved in cycle 4, and the probe's miss finds no
       victim. With it, the probe is replayed.
   * - younger store written first (``pipeline-replay-younger``)
     - One enabled way. Store ``S1`` to ``A`` and ``S2`` to ``B``, both probed to hit. ``A`` is then evicted by a miss
       of ``B``, and ``B`` refilled in E. ``S1`` and ``S2`` are sent in consecutive cycles.
     - Without it, ``S1`` is replayed (``A`` absent) and ``S2`` is written: the younger store takes effect first.
       To one word, the older store's value then overwrites the younger one when it is sent again. With it, ``S2``
       is replayed too.
   * - stores to words ``b`` and ``b+4`` (``pipeline-store-forward``)
     - ``A`` in E. Store to word ``b+4`` and store to word ``b`` of ``A`` in consecutive cycles.
     - Without it, the second store merges into the word and check entry it read before the first one wrote, and
       the first store is lost. With it, both are in the line.
   * - load after store (``pipeline-load-after-store``)
     - ``A`` in E. Store to ``A`` accepted in cycle 0, load of the same word accepted in cycle 6.
     - Without it, the load reads in cycle 7, before the store writes in cycle 8, and returns the old word. With it, the load is
       replayed. The testbench sends the load in every cycle from 1 to 10 after the store.
   * - store against an eviction (``pipeline-evict-after-store``)
     - One enabled way, ``A`` in E. Store to ``A`` and a miss of ``B`` (load or probe) in the same cycle.
     - Without it, the eviction of ``A`` reads the probe copy before the store writes, sees E and leaves nothing, and
       ``B``'s refill overwrites the stored data. With it, the eviction waits for the store, reads M and writes
       ``A`` back. The testbench moves the load from four cycles before the store to seven after.
   * - store retried forever (``pipeline-store-retry``)
     - One enabled way. Store ``S1`` to ``B``: its probe misses, ``B`` is refilled in E, and ``S1`` is sent after
       the wake-up. Store ``S2`` to ``A``: its probe's miss takes ``B``'s way, and ``S1`` compares on the reserved
       way and is replayed. A probe of ``B`` that merges into a shared request of a load leads to the same end.
     - Without it, the core sends ``S1`` again after each replay, nothing requests ``B`` once it is evicted, and the
       stores never commit. With it, after the store replay the core probes ``B`` until it hits, which allocates a
       unique request, and a probe that meets a shared request for its line is replayed rather than merged.
