Model checking
==============

The store protocol and the D-cache pipeline were model-checked in Murphi while their
RTL was being written, at the smallest size at which requests collide. The models are
``model/murphi/store_protocol.m`` and ``model/murphi/dcache_pipeline.m``. ``make
model`` installs Rumur when it is missing, generates C with it, compiles with
``gcc -O2 -mcx16`` and runs each verifier with two threads and a limit of five
minutes. It fails when a model reports an error or a deadlock or runs out of time.

Each model names its design rules as constants at its top. ``make -C model/murphi
counterexamples`` turns each rule off in a copy, requires the verifier to fail and keeps
the shortest trace. This shows that every check can fail, and it gives the traces
behind the test cases below.

Results
-------

================== ================ ============= ========== ==================
Model              States           Rules fired   Time       Result
================== ================ ============= ========== ==================
store protocol     8,174            17,942        below 1 s  no error, no deadlock
D-cache pipeline   15,682,989       38,613,390    64 to 69 s no error, no deadlock
================== ================ ============= ========== ==================

These figures were taken with Rumur 2025.02.02 and GCC 12.4 on two threads. Every one
of the twelve rules below, turned off alone, gave a counterexample, each within 40 s.

Store protocol
--------------

The model holds three cores and every mode. At reset the mode is any of the three, and
one mode change to any other mode may be requested at any time. The group runs a
program of two stores followed by two uncached loads, of one address or of two
addresses as chosen at reset. The device returns a new value at every read of an
address, so a load that is given the data of another read, and a word that is read
twice, are both visible. Store queues hold two
entries, up to three bundles are between retire and verdict, and one read is
outstanding. One fault is injected in a lockstep member, at any time, of one of four
kinds: a wrong value in the next retiring instruction only, a wrong register used by
every later instruction (which also makes its read requests differ), a flipped bit in
the queue head entry, and a flipped queue pointer.

The verdict reaches every member in the same step, and a lockstep group executes as
one program counter with a per-member error flag. The bus takes one transaction at a
time. These hold in the RTL because members receive identical inputs in the same cycle.

The model checks:

* ownership: no store leaves the chip unless its bundle was accepted, and never a
  store carrying a wrong value
* order and data: stores reach the bus in program order and exactly once, accepted
  bundles are exactly the next instruction after the shadow state, and every load is
  accepted with the data of its own device read
* every load instruction reads the device exactly once by the end of the program
* deadlock: the checkpoint, every recovery and the end of the program are always
  reached

It leaves out the program of ``u_cpu2`` when it runs alone, whose bus order against the
group is free. It injects one fault only, so neither a triple rollback without majority
nor the uncorrectable stop is reached. The shadow state's SECDED code and scrub and the
cycle timing of the bus are not modelled.

D-cache pipeline
----------------

The model steps the D, E and W stages of two cores cycle by cycle, in lockstep or
independently, with their tag and data tables, store queues of two entries, write
through to a memory of two addresses, and a reference that executes the same program
one instruction at a time. Both addresses map to one cache line with different tags,
so fills and stores conflict. Every program of four instructions drawn from six kinds
(load of either address, load whose base register comes from the register, store to
either address, add) is checked, 1,296 programs in each starting mode. Up to two mode
changes and one reset may happen at any time, and the tag macros may hold any contents
at power-up.

Only the stalls and bypasses of the specification are modelled: the three interlocks,
forwarding from E and W, a store waiting in W for a queue entry, a miss that squashes
and restarts at the load after the fill, fills that wait for an empty store queue, and
store hits written in W. The store interlock therefore ends with W in the model, where
the RTL holds it one cycle longer for its write cycle after W. The group hit is the AND
of both members' hits.

The model checks that every retired instruction is the next one in program order, that
every load returns the reference value and every store writes the register value, that
the single-port macro is never read and written at one edge, that lockstep members stay
in step and agree, and that the pipeline never deadlocks.

It leaves out the third core. With two members the AND of the group hit already keeps a
stale trusted line of one member from hitting, so the trusted-bit sweep of a core
leaving a group cannot fail here and its case (DR-14) is left to the testbench. It
also leaves out fetch and the I-cache, branches, uncached loads and the vote before a
store leaves the queue.

Decisions
---------

Writing the models needed these choices, which the specification now states:

1. A core excluded in triple mode loses its whole store queue, voted entries included.
   The store choice reads only active members, so voted entries left in an excluded
   core would never leave and the checkpoint would wait forever.
2. The memory port never answers a request from the kept uncached read before the
   verdict on the bundles ahead of the request, one of which may be the load that made
   the kept read.
3. The kept uncached read survives a mode change and belongs to the requester that
   contains ``u_cpu0``, because dropping it at a mode change reads a device twice (see
   below).
4. After a recovery, ``u_mode`` may hold fetch for a mode change that was waiting as
   soon as the group restarts. The model allows this, because the RTL does it.
5. A dual-mode store is sent from the queue heads that are valid and whose parity
   checks, so a member whose queue was emptied by a pointer error is skipped and the
   other member's voted stores still drain.
6. The verdict on a minority core's bundle does not mark its queue entry as voted.
7. A request disagreement is raised only by a fault that changes the address (a wrong
   register), not by one that changes the loaded value.
8. A group read of another uncached address waits until the load of the group's last
   uncached read has been accepted or the group has restarted.

Counterexamples
---------------

Each rule below was turned off alone. The last column names the testbench run, by its
plusargs, that must contain the case as a test of its own.

========================================= ============================================= ==============================
Rule turned off                           Failure found                                 Testbench run
========================================= ============================================= ==============================
voter rejects bundles after a mismatch    accepted bundle is not the next instruction   ``test=inject``
store-queue pointer parity                deadlock at the next checkpoint               ``test=inject``
exclusion empties the whole queue         deadlock at the resync checkpoint             ``test=inject``
replay only after the verdict             second load gets the first load's data        ``test=replay``
replay dropped when its load is accepted  later load gets the first load's data         ``test=replay``
kept read survives a mode change          the device is read twice                      ``test=replay``
another address waits for the verdict     the device is read twice                      ``test=replay,replay_pair``
base-register interlock                   address add uses the result of E              ``test=program,case=hazards``
load-use interlock                        store writes a stale register value           ``test=program,case=hazards``
store interlock                           macro read and written at one edge            ``test=program,case=hazards``
group store miss invalidates the line     load after the group returns an old value     ``test=modes``
tag sweep at reset                        load hits a line left from before reset       ``test=reset``
========================================= ============================================= ==============================

Testbench cases
---------------

Each case starts from the trace that the model gave and lists what the testbench must
check.

1. Dual mode, two stores back to back from different registers. INJECT target 0
   (retire value) on ``u_cpu0`` hits the first store only. Check that both stores
   appear on the bus once each, in program order, with their correct data, and that
   the group resumes at the first store (DISAGREE0 and IRQ.disagreement set).
2. Triple mode, a mode change requested over SPI (override to independent) while
   INJECT target 3 (queue pointer) hits ``u_cpu0`` with its queue empty. Repeat in dual
   mode. Check that the pointer error causes an exclusion (triple) or a rollback
   (dual), that the mode change completes afterwards and that STATUS shows the new
   mode.
3. Triple mode, two stores back to back, with ``mem_wait`` held high so the first
   store waits voted in the queue. INJECT target 0 hits the second store on ``u_cpu0``
   and the register it came from is used again. Check one exclusion of ``u_cpu0``,
   both stores on the bus once each, and that all three cores vote again afterwards
   (STATUS active members 7).
4. Any mode, two uncached loads of one address of a device on ``mem_cs_n[1]`` that
   returns a new value at each read, first back to back and then with a few
   instructions between them. Check two bus reads and that each load gets its own
   value.
5. Dual mode, an SPI override to independent written while an uncached load of that
   device is in flight, with INJECT timed so that a rollback discards the load before
   its verdict. Check that the device is read once and that ``u_cpu0``, now alone,
   loads the first value. The run ``test=replay,case=replay`` covers it, checked
   against the replay case's scenario ``override``.
6. ``lw t0, 0(a0)`` followed at once by ``lw t1, 0(t0)``, ``addi t0, t0, 4`` followed
   by ``lw t1, 0(t0)``, and ``lw t0, 0(a0)`` followed by ``sw t0, 0(a1)``, by an ALU use
   and by a branch on ``t0``, in every mode. Check the loaded and stored values.
7. ``sw`` followed at distance 1, 2 and 3 by a load of the same word and of another
   word of the same line, in every mode. Check the loaded values.
8. Independent mode: load a word (the line fills untrusted). Change to dual and store a
   new value to that word from the pair (a miss for the group). Change back to
   independent and load the word on ``u_cpu0``. Check that it returns the new value.
9. Independent mode: load a word, store a new value to it (a store hit) with ``mem_wait`` held high so the
   store is still queued, then assert ``rst_n``. After the reset, load the word and
   check that it returns the value in memory.
10. Dual mode, two uncached loads of different addresses of that device, and a fault
    that rolls the pair back to the first load after the second has asked for its read.
    Check that each word is read once and that each load gets the first value of its
    word. The model's trace rolls back by a pointer error of ``u_cpu1``. The run
    ``test=replay,replay_pair,case=replay`` rolls back by a retire fault on the first
    load, in dual mode and in triple mode without majority; a pointer-error form of it
    is not run.

Findings
--------

The models found two faults in the first version of the interface chapters, both now
fixed there and in the RTL:

* The kept uncached read was dropped at a mode change, so a rollback followed at once by
  a waiting mode change read a device a second time (case 5). It now survives the mode
  change, and only the group, or ``u_cpu0`` alone in independent mode, keeps it.
* Nothing said that the kept read must not be replayed before the verdict on its own
  load could arrive. The RTL waits a fixed eight cycles after the last fill or replay,
  which covers the four to six cycles from the last fill word to the acceptance; the
  model waits for the verdict itself.

The unit interfaces now also state that an exclusion empties the minority core's whole
queue (``sq_clear`` with ``flush``), as the RTL does.

The models did not find that the group's read of a second uncached address replaced the
kept read before the verdict on the first load (DR-39), because the store protocol had
loads of one address only. That defect was seen at the pins of release 3.0. With loads of
two addresses and the new rule turned off, the model now gives it as case 10.
