Verification
============

The top level ``l1d_cache`` is verified by a self-checking testbench, ``l1d_tb``, written from the interface
specification. The testbench drives the core ports, the L2 channels and the AHB-Lite slave as the core, L2 and the
fabric would, and a reference model checks every response, every L2 message and every register read against the
specification. The design stands once, as ``dut``, with its default parameters, and the testbench reaches nothing
inside it. The way partition ``l1d_way`` is tested where it stands: every run sends traffic through all of its copies.

The testbench is built by Verilator (``--binary --timing``) and is run from the project's root once for each run
below, with ``+period_ns`` giving the core clock period. The fabric clock runs at 2.5 ns. A passing run ends with the
line ``BENCH PASS``. Every mismatch prints a line that starts with ``BENCH FAIL``, and a run with any such line ends
with ``BENCH FAIL`` and the number of errors. A watchdog ends a run that passes its cycle limit (``+max_cycles``,
60,000 cycles by default), and every request, store and MSHR wait has its own time limit.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Instance
     - Module
     - Role
   * - ``ld0``, ``ld1``, ``prober``
     - ``l1d_port_driver``
     - Core side of a load port or the probe port. Offers requests under valid and ready, drives the tag in ``s1``
       and the kills in ``s1`` and ``s2``, sends a request again after a replay, and after a miss waits for the
       wake-up pulse of the MSHR named in the response. It may withdraw or exchange a request that is not taken, and
       may assert a kill when no request is in the stage.
   * - ``storer``
     - ``l1d_store_driver``
     - Core side of the store commit port. Keeps the stores in program order, and after a replay sends nothing, probes
       the replayed store's line until the probe hits and then sends the replayed stores again in order. It fails a
       store that is written while an older one is not.
   * - ``l2``
     - ``l1d_l2_model``
     - L2. Holds a value and a poison bit for every word, grants S, E, O or M by request type, sends refill beats on
       credits at full rate or with random delays and order, returns writeback credits at once, after a delay or
       not at all, and forgets everything while ``l2_link_up`` is low. It keeps what it has handed to the cache for
       each line and checks coherence against it.
   * - ``ahb``
     - ``l1d_ahb_master``
     - AHB-Lite master on ``hclk``. Single and pipelined transfers, and a check of the ERROR response and of the
       slave in reset.
   * - ``model``
     - ``l1d_ref_model``
     - Reference model and scoreboard. Watches every port of the design and checks it against the specification.
   * - ``traffic``
     - ``l1d_traffic``
     - Random loads, probes, store commits and kills over a chosen pool of sets and tags.
   * - ``tests``
     - ``l1d_tests``
     - The runs listed below.

A line handed out by L2 in O or M leaves the copy in L2 stale. The L2 model therefore changes its own copy of such a
line at the grant, so that a dirty line that the cache loses, or an upgrade from O that takes the refill data, shows
as wrong data. Randomness comes from generators seeded by ``+seed``, so a run repeats exactly.

Checks
------

The reference model keeps the architectural value and poison state of every word that the cache has been given, as
set by the refill that brought it and then by every store answered as written. The checks below are made on every
run.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Subject
     - Check
   * - load and probe responses
     - Exactly one response for every accepted request that was not killed, at five cycles (load) or four cycles
       (probe) after ``s0``, none for a killed one, exactly one kind per response. A load hit returns the value of
       the word after every store accepted before its ``s0`` and answered as written, and ``resp_error`` is high
       exactly when that word is uncorrectable or poisoned. Port 1 never hits when port 0 took its bank in the same
       cycle.
   * - output fields
     - Every field of a response, wake-up, L2 request or writeback group is 0 while its valid is low. A hit carries
       ``resp_mshr`` 0, a miss and a replay carry ``resp_data`` and ``resp_error`` 0, and a replay ``resp_mshr`` 0.
   * - miss and wake-up
     - A miss names an MSHR that requests its line, a probe miss one that requests it unique. Each MSHR sends one
       request, gets two refill beats, and retires with one wake-up pulse after both beats and in a later cycle than
       every miss response that names it. An MSHR that retires must have been named by a response. A lookup of a
       refilled line in the cycle of its wake-up or the eight cycles after it does not miss.
   * - store commits
     - One response per accepted store, in order, within 24 cycles. A store answered as written needs write
       permission for its line, and its data is not lost to an eviction that it raced. After a replay, every store
       accepted up to the cycle of that response is also answered with replay.
   * - uncorrectable tags
     - A test that injects a tag error tells the model which copies of which set it damages, and as what: an
       uncorrectable entry, or one whose tag decodes to another line. Such a test keeps one way enabled, so the
       model takes the next refill of the set as the repair, seen by lookups from four cycles before its wake-up.
       Through an uncorrectable copy, every load of the set must get the error response, every probe
       ``pr_resp_error`` and every store that is not behind an older replay a replay with ``sc_resp_error``. Through
       a copy whose tag decodes to another line, the stored line must not hit, and the other line hits with the
       stored line's words. ``pr_resp_error`` or ``sc_resp_error`` anywhere else fails.
   * - write permission
     - A probe hit and a written store need a line that L2 has granted in E or M (or that a store made M) and that
       has not left since.
   * - L2 requests and refills
     - A request stays unchanged until taken. No two requests for one line are outstanding, no request names a line
       that the cache holds in M, no shared request names a line held in O, and no request names a line whose
       writeback has not completed. Refill data sent for a line that the cache does not own equals the line's last
       written value, which shows a dirty line that was dropped.
   * - writebacks
     - A beat is sent only on a credit. Beat 0 comes before beat 1, with no beat of another line between them. Only a
       line held dirty (M or O, or E with a store) is written back, and every word carries its last written value with
       some of its unanswered stores merged in order, or its poison bit when it is uncorrectable. A store whose data
       is in the beat must then be answered as written, and one answered as written after the beat must be in it. A
       store that leaves its word unchanged is neither, since the beat cannot show it.
   * - credits
     - No more refill credits return than beats were sent. At the end of every run L2 again holds six refill credits
       and the cache four writeback credits. In the refill rate measurement, both credits of a line return within
       four cycles of its beat 1.
   * - load ports ready
     - A cycle in which a load port is not ready is followed within six cycles by a wake-up pulse, since the load
       ports drop ready only before a refill's tag write.
   * - throughput
     - In the workload run, every load of the load window hits (512 hits in 256 cycles), every probe of the probe
       window hits (256 in 256 cycles), and a batch of refills takes at most two cycles a line. A shortfall fails the
       run as well as showing in its figure.
   * - core reset
     - ``l2_link_up`` falls within three cycles of the assertion at the pin. While the core logic is in reset or in
       the sweep no port is ready, no response or wake-up is given, and no L2 request, writeback or credit is sent.
       Ready does not rise within 64 cycles of the release and, with the fabric running, rises within 100 cycles.
       Outputs are not judged before the third core-clock edge after the power-up reset is asserted, since they are
       undefined until then, so every run also passes from a random start.
   * - AHB-Lite
     - An OKAY transfer has at most one wait state, an ERROR response takes two cycles, and a slave in reset drives
       ``hreadyout`` high and ``hresp`` OKAY.

Runs
----

The runs below are the testbench's entries in the design's sign-off configuration. Each also prints the longest
load and probe latency seen. The third column names the findings of the design review that a run covers.

.. list-table::
   :header-rows: 1
   :widths: 17 53 18 12

   * - Run
     - Coverage
     - Answers
     - Figures
   * - ``+test=workload +seed=1``
     - Four batches of 16 misses into invalid ways with L2 at full rate. Loads of every word of the 64 refilled
       lines on both ports. A window of conflict-free load hits on both ports, a window of probes beside load
       traffic, and probes with a store commit behind each. Then 6,000 cycles of mixed traffic, which gives the
       activity for power, and an ECC log that must stay empty.
     - R4, R5, R6, R18
     - refill, load and probe rates
   * - ``+test=refill +seed=2``
     - Two loads, and a load and a probe, to one new line in one cycle (one MSHR, unique for the probe). Back-to-back
       loads to one new line (one L2 request). Two new lines in one cycle (port 0 allocated, port 1 replayed), and a
       probe before a load. Sixteen misses with L2 holding its refills and its request ready, then a seventeenth line
       (replay), a merge into a held MSHR, and probes of a new line and of a line with a shared request (replay). One
       set with a miss for every way outstanding (the next is replayed). With each way in turn as the one enabled way,
       sixteen misses in sixteen sets, each with a dirty line in that way: every victim leaves once while L2 holds the
       refills, loads and probes of the victim lines are then replayed, and after the refills the victim lines miss.
       Random miss-heavy traffic over 64 sets with L2 answering in any order, and requests withdrawn while not taken.
       First, a miss into an empty set from each load port and from the probe port, with the refill credits held
       to their bound. Sampled every cycle, ``pr_ready`` may be low only in the cycle before the refill's tag write,
       so it must be low exactly once, five cycles before the wake-up pulse. No writeback leaves and the line is
       requested once. Then, after a core reset, present lines must hit on their first try where no replay cause
       applies: each way of two sets loaded alone from both load ports, a hit on the victim way of a miss into
       another set one and two cycles after that miss (every way and both load ports, the miss from either load port
       or the probe port, a single enabled way fixing the victim), and both load ports on a line in S one and two
       cycles after the probe that allocates its upgrade. Any replay in this part fails the run.
     - R5, R7, R27
     -
   * - ``+test=writeback +seed=3``
     - A full set of dirty lines pushed out by new ones. With one way enabled and writeback credits held back,
       exactly two victims leave on the four credits and two fill the buffer. A load miss into an invalid way then
       completes with its refill credits back within four cycles of beat 1, ``pr_ready`` low only in the cycle before
       its tag write, and the buffer still blocked (no writeback, no credit left). The next three refills wait for their
       evictions until L2 holds no refill credit, and a refill without a victim waits behind them. A line requested
       again while its writeback waits in the buffer (no request until the last beat). One-byte stores that leave
       their word unchanged, accepted while the line's writeback leaves, at least four of them still unanswered when
       their word's beat is at the pins. Streaming stores with writeback credits held back in bursts.
     - R8, R27
     -
   * - ``+test=store +seed=4``
     - Full, partial and empty masks. Six stores back to back to one word, and to words ``b`` and ``b+4``. Loads in
       every cycle around an accepted store to the same word. A probe and a store commit accepted in one cycle. An
       older store replayed by an upgrade in flight, with a younger store to the same word, at 14 offsets of the
       grant. A replayed store whose line has only a shared request outstanding (probes replay until the refill, then
       upgrade). Store-heavy random traffic and an ECC log that must stay empty.
     - R1, R2, R21, R23
     -
   * - ``+test=kill +seed=5``
     - Kills in ``s1`` and ``s2`` on each port (no response, no L2 request), killed hits, a killed probe of a line in
       S (no upgrade), a killed load beside a live one to the same new line, and a killed load on port 0 beside a new
       line on port 1. Random traffic with a quarter of requests killed, kills with no request in the stage, and
       withdrawn requests.
     -
     -
   * - ``+test=ecc +seed=6``
     - Bus rules: sizes, alignment, unmapped offsets (also those that share their low address bits with a register, read
       0 and ignore writes), IDLE and BUSY, a read directly after a write, read-only fields. Single and double data
       errors by injection on the load, store and victim paths, a flip applied by a store write, and L2 poison on a
       load, a partial store and a victim, each with the log read back (status, address, way, syndrome, counts). Two
       partial stores back to back over a poisoned word log two uncorrectable events, and over a single-bit error
       one corrected event. A flip of one or two check bits taken by a store write (mask ``8'h0f`` or ``8'hff``) is
       found by a store with mask ``8'hf0`` to the same word in the next cycle, which logs one corrected or one
       uncorrectable event and writes the merged word clean or still poisoned. Log
       priority, overflow, write-one-to-clear and count clear. Single and double tag errors. A fabric reset that disarms
       injection and clears the log, a flip armed through a core reset, and a data flip armed across an upgrade from O,
       which writes no data and leaves the flip to the next refill. In every way, each of the seven tag check bits
       flipped alone (corrected, loads on both ports and the probe hit) and two flipped together (loads of the line and
       of another line of the set answer with an error on both ports, and the probe with ``pr_resp_error``).
       Uncorrectable tags in one copy: two flips in the probe copy alone under a line held in M (probes of it and of
       another line of the set end in error, a store to it is refused with ``sc_resp_error``, no L2 request, the
       loads still hit), then a load of the other line takes the way as its victim, and the eviction reads the
       damaged copy (no writeback, ``ECC_STATUS[3]`` set, an uncorrectable tag event with the set and way, cleared
       alone). Two flips in both load copies alone under a line held in M (loads of it and of another line end in
       error on both ports, no L2 request), then a probe miss evicts through the sound probe copy (the line is
       written back, the refill repairs the entry, the log stays empty). In way 0, every flip mask of three or more
       of the seven tag check bits (99 masks) in both load copies, the probe copy spared, with the outcome that the
       tag code gives: where the mask is the column of a tag bit, the line misses and the line with that tag bit
       inverted hits on both ports with the stored line's words; where it is the column of the valid bit, the line
       misses and refills into the way; where it is the column of a bit that a load copy does not keep, the line
       hits; and for every other mask, loads of the line and of another line end in error until a probe miss refills
       the way.
     - R10, R28
     -
   * - ``+test=oneset +seed=7``
     - A mask written while the core is in reset. One enabled way: a second line evicts the first, two lines of one
       set alternate without livelock, and an upgrade that pins the way makes a miss replay. Upgrades in every way of
       a set make a miss replay. Lines in ways later disabled keep hitting and take stores. A write that would
       disable every way. The mask kept and fetched again through a core reset. Masks written in mid-traffic.
     - R7, R11, R12
     -
   * - ``+test=reset +seed=8``
     - A core reset alone in mid-traffic with refills outstanding, three times (once with a second reset in the
       sweep), with STATUS and the mask read during the reset and a load on each port, a probe and a store offered
       in the first ready cycle. A core reset at 12 offsets from a dirty eviction, every writeback beat checked. A
       fabric reset alone in mid-traffic: the core keeps its mask and its ports stay ready, the first AHB-Lite
       transfer at the first permitted cycle is served, and the mask is then all enabled. A core reset while the
       fabric is in reset. L2 sends beats and credits while the link is down, which the cache must ignore.
     - R9, R11, R24
     -
   * - ``+test=upgrade +seed=9``
     - Upgrades from S granted E and M, with loads hitting during the upgrade. Upgrades from O granted E and M: the
       line keeps its data, ends in M and is written back when evicted. A miss in a set whose other way holds an
       outstanding upgrade takes the other way. Upgrade-heavy random traffic.
     - R3, R20, R22
     -
   * - ``+test=random +seed=10``
     - 20,000 cycles of random traffic over four sets, with kills, withdrawn requests, writeback credits held back
       in bursts and masks written in mid-traffic.
     -
     -
   * - ``+test=random_poison +seed=11``
     - The same over 24 sets and 24 tags with a slow L2 and poisoned words in L2.
     -
     -
   * - ``+test=models +seed=12``
     - The cases of the protocol models, listed below.
     - models
     -

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measurement
   * - ``load_latency_cycles``
     - Longest time from ``s0`` to the response at the pins over every load of the run, in cycles.
   * - ``probe_latency_cycles``
     - The same for probes.
   * - ``refill_cycles_per_line``
     - For each batch of 16 misses into invalid ways, with L2 sending a beat in every cycle it holds a credit, the
       cycles from the first beat to the last beat of the batch, divided by 16. The worst batch is printed.
   * - ``load_hits_per_cycle``
     - Hits on both load ports among loads accepted in a window of 256 cycles, port 0 on banks 0 and 1 and port 1 on
       banks 2 and 3 of present lines, divided by 256.
   * - ``probes_per_cycle``
     - Probe hits among probes accepted in a window of 256 cycles of probes and loads to present lines in E, without
       store commits or refills, divided by 256.
   * - ``probes_per_cycle_with_commits``
     - 128 probes and 128 store commits offered together, divided by the cycles from the first probe accepted to the
       last. The run prints it against the specification's one probe a cycle, which it misses because store commits
       share the probe tag copy, and does not fail on it.

Protocol model cases
--------------------

The ``models`` run repeats, at the models' size (one set, two enabled ways, three lines), the case that each rule of
the message and pipeline models guards. Every case below is in that run. Where the specification fixes the outcome
at the offset that matters, the case checks it there, and in every case the request that was replayed is then sent
again and must complete, with the reference model checking data, permission and MSHR use throughout.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - Case
   * - upgrade way not a victim
     - A line in S upgrades with its grant held back, and a miss in its set evicts the other way's dirty line.
   * - upgrade from O ends in M
     - A line in O upgrades with grant E and is written back when two later misses evict it.
   * - allocation needs an eligible way
     - Both enabled ways hold upgrades with their grants held back, and misses to a third line make no request.
   * - writeback buffer reserved first
     - Dirty victims while the writeback buffer is full and L2 holds its credits.
   * - request waits for its writeback
     - Two lines requested again while one of them waits in the writeback buffer.
   * - eviction waits for a store
     - A store to a dirty victim line and the miss that evicts it, at offsets from four cycles before to seven after.
   * - store to a reserved way
     - A store to a line whose eviction waits for a buffer line, whose refill L2 holds back, or whose refill is
       being written, is answered with replay.
   * - load of a reserved way
     - Loads of a victim line in every cycle while its way is evicted and refilled.
   * - retire window
     - Loads and probes of a refilling line in every cycle around its retire window.
   * - mask taken at allocation
     - A mask written while a line sits in a way that it then disables.
   * - store forwarding, younger stores replayed
     - Stores back to back on one word and on words ``b`` and ``b+4`` with loads behind them, and an older store
       replayed with younger ones behind it.
   * - load after store
     - A store commit to a line in M, and a load of the same word accepted 1 to 10 cycles after it, four times at
       each distance on alternate ports with full and partial masks. Each load returns the new word or is replayed,
       and a replayed load sent again returns the new word. The run prints how each distance was answered.
   * - upgrade during a victim choice
     - A miss (load port 0 or 1, or a probe of an absent line) and a probe of another line of its set held in S or O,
       accepted from one cycle before the miss to three after. With one enabled way a probe accepted one cycle or
       more after the miss is replayed, and one accepted in the same cycle or the cycle before gets a miss while the
       load is replayed. With two enabled ways a probe accepted one cycle or more after the miss is replayed exactly
       when the miss took the probe's way, which the other way's dirty line shows by not being written back, and the
       run prints how often that happened. A probe accepted the cycle before gets a miss, and the load then takes the
       other way. The probe is then sent again until it hits, and a store to the line is written.
   * - two misses in consecutive cycles
     - One enabled way that is invalid, holds a clean line or holds a dirty one. Two misses to different lines of the
       set, one or two cycles apart, on the port pairs load 0 and load 0, load 0 and load 1, load 0 and probe, probe
       and load 0, probe and probe, and load 1 and load 0. The first is allocated and the second replayed. Sent
       again, the second line takes the way and the first then misses.
   * - probe never merges into a shared request
     - One enabled way. A store to a new line, alone or with a younger store behind it, is replayed while a load miss
       of the line has a shared request that L2 holds. Every probe of the store's retry is replayed, none misses,
       and the store is not written. Once L2 sends the line, granted M, E, S or O, the store is written after that
       one request (M, E) or after an upgrade (S, O).
   * - victim exclusion after a refill
     - Two lines of one set alternating in one enabled way. Loads of another line of the set in every cycle
       around a refill, of which those accepted in the cycle of the wake-up pulse and the seven after it are
       replayed.
   * - exclusion bound
     - One enabled way (ways 0, 4 and 7 in turn). After a load miss's wake-up pulse ``W``, a load of another line of
       the set accepted in ``W+9`` (its ``s2`` in the 16th cycle of the exclusion) is replayed, and one accepted in
       ``W+10`` misses, takes the way and evicts the refilled line.
   * - link drop
     - A core reset with refills in flight, with beats and credits sent while the link is down.

Coverage
--------

The sign-off coverage check counts the lines and branches of the RTL that the twelve runs reach together, with all
instances of a module counted as one, and requires 90 % of each. CI runs it at both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Lines
     - Branches
   * - ``l1d_cache``
     - 99.7 % (1,292 of 1,296)
     - 99.0 % (480 of 485)
   * - ``l1d_way``
     - 100 % (135 of 135)
     - 100 % (54 of 54)

At the top, no run reaches the saturation of the two ECC counters, the scan-mode bypass of the reset synchronizer
(which the scan shift simulation uses), the default arm of the eviction state machine, which no state code reaches,
or the hold of an L2 request behind the writeback of its own line. The last is not reached because a lookup of a line
that is still in the writeback buffer is replayed and allocates nothing.

Mutants
-------

The sign-off mutant check draws 30 mutants over every module of the top and 20 more in its control logic, and the
twelve runs must catch 26 and 14 of them. The top's draw is caught at 27 of 30 and 19 of 20 (one more proved
equivalent) on the testbench of commit ``4d9dec9``, where the survivors are the writeback buffer's, the tag decoder's
and the check macro's below, and the way's in control logic. Three of the five survivors below change nothing
that the specification makes visible at the ports or registers, one differs only from a power-up state that no run
can start from, and the tag decoder's is now reachable, as its row says.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Survivor
     - Why no test can see it
   * - ``l1d_writeback_buffer``, ``state[0]`` bit 0 stuck at 0 in ``state[~check_line]``, where ``oldest`` is set
     - It only lets a line that becomes full overtake another full line, and the specification leaves the order in
       which two full writeback lines leave free.
   * - ``l1d_tag_ecc_dec`` in the probe tag copy of way 5, ``syndrome[2]`` inverted in the compare for payload bit 17
     - It changes the decoding of the syndromes ``7'b1010001`` and ``7'b1010101`` only, which the ports can produce
       only by injecting three or four check-bit flips. The interface specification now gives the tag code, so both
       have an outcome, but the ``ecc`` run injects such flips into the load copies alone, which leaves this
       survivor in the probe copy unanswered.
   * - ``l1d_sram_64x21``, check macro of bank 1 in way 2, ``ce`` stuck at 1
     - The macro then also reads in idle cycles, whose data no output uses, and writes its entry at refill beat 0,
       which beat 1 rewrites in the next cycle while the refill holds every bank of the way, so the enable costs only
       power.
   * - ``l1d_lookup_front``, reset value of ``store_user_s3`` inverted
     - The wrong value lasts from the first reset cycle of the core logic to the first cycle after its release, and
       in that time the ECC event register is held in reset except in the last cycle, in which the ways' tag error
       outputs are still 0 from their own reset, so the probe-copy tag error that it lets through is always 0.
   * - ``l1d_way`` in way 6, ``~reset_n`` stuck at 0 in the clock enable of ``pc_tag``
     - Every run starts from an all-zero state, from which ``pc_tag`` is nonzero only in a cycle in which
       ``pc_victim_s3`` also enables its clock and the reset still clears it, so the mutant shows only from a
       power-up state that the testbench cannot set (with ``pc_tag`` nonzero and both enables low, the first dirty
       victims of other ways then leave with a wrong address).

The way's own draw (``signoff run signoff/l1d_way.toml --only mutants``) caught 25 of 30 in run way-route-9, below
the 85% the check asks for. Two of its survivors were the tag decoder's column compare in the load port 1 copy:
``syndrome[4]`` stuck at 0 in the compare for payload bit 9 (column ``7'b0001101``), which also decodes the four-flip
syndrome ``7'b0011101`` as a correction, and bit 5 of the column of payload bit 3 inverted (``7'b1001111`` becomes
``7'b1101111``), which turns a five-flip miscorrection into an uncorrectable error and a six-flip error into a
correction. The flip-mask sweep of the ``ecc`` run catches both, and a run of the mutant check alone on this
testbench catches 27 of 30 (90%) and 19 of 20 in control logic. The three survivors left are a check macro's enable
at refill beat 0, as above, and two reset values of the way's own registers that the reset register at the way's pin
brought into the draw: ``reset_n`` stuck at 1 for ``pc_hit`` and for ``beat0_check``. ``pc_hit`` is reloaded in every cycle from the probe's s2 valid, which the reset
clears, so the mutant only moves its clearing one cycle later inside the reset, and ``beat0_check`` is written at every
refill's beat 0 before beat 1 reads it. Their reset values are therefore never seen at the ports. The reset run
was also tried from a random power-up state (``+verilator+rand+reset+2``), which caught neither. The control draw's
survivor is the reset value of ``pc_valid_s2`` stuck at 1, which lasts only until the first cycle after the way's
reset, while the sweep holds every port.

Not covered
-----------

The testbench does not check which way a victim takes, since the specification leaves the pseudo-LRU order and the
choice among invalid ways open, except where a single enabled way fixes it. Nor does it check the order in which two
full writeback lines leave, which the specification does not fix. Tag check flips of three or more bits are injected
into the load copies only, because an entry of the probe copy that decodes to another line would hand write
permission to a line that L2 never granted, which the model does not follow. Replays are checked
where the specification fixes the outcome, and where no replay cause applies only in the three settings of the
``refill`` run; elsewhere only for progress. A fault that only adds replays in other settings (a store-pending
compare that is too wide, a writeback buffer match on a hit, probes of lines in E or M) can therefore pass the
testbench. The ECC counters are not driven to
saturation. The scan chains and the four-state reset behaviour are checked by their own simulations, not by this
testbench.

Running
-------

The sign-off command builds and runs every entry:

.. code-block:: sh

   signoff run signoff/l1d_cache.toml --only design,bench

A single run can be repeated with the Verilator binary that it builds, with ``+trace`` (and ``+trace_from=CYCLE``)
to print every port event and ``+trace_ahb`` to print the AHB-Lite bus, for example
``+test=random +seed=10 +period_ns=1.176 +trace +trace_from=2000``.
