===========================
Celestine-BND design review
===========================

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and reviewed again later in the same way. Each
finding below was fixed in the specification. The last column names the
testbench run (``+test=NAME``), model or flow run that shows the fix; the run
records under ``runs/`` give the results. Every bench run and both Murphi
models pass at commit 045934e. A check marked *not run yet* needs a routed
database and is listed in ``signoff/pending``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Weights (1,4,4,4) park 17% of traffic while carrier 0 needs about
       4,000 cycles to answer. The 512 park lines fill after about 2,300
       cycles, ``in_tready`` drops inside a packet, and the drain waits for
       a packet boundary that needs park space: deadlock.
     - serious
     - A parked packet that does not fit is dropped at the park tail and
       counted; ingress never waits on the park buffer; the drain starts
       after ingress pauses at a boundary.
     - bench ``drain`` (park overflow with throttled credits);
       Murphi ``drain_move`` with a one-packet park buffer
   * - R2
     - Weights (1,2,1,1) move 307 buckets to carrier 1; 100 parked 64-byte
       class-0 packets arrive every 5 cycles against 16-cycle service and
       about 53 are tail-dropped.
     - serious
     - The drain sends a parked packet only when the partition's
       ``wr_room`` bit says a packet of maximum size fits, and drops and
       counts it after the epoch timeout.
     - bench ``drain`` (upshift drain, zero drops) and ``timeout`` (new
       carrier stopped during the drain); Murphi ``drain_move`` with a
       one-packet queue
   * - R3
     - Chain 2 stops after 16 of 375 beats and its weight goes to 0. Waiting
       for the frame never ends, answering without it reorders, and dropping
       it without ``tlast`` fuses the next frame onto it.
     - serious
     - On timeout the partition drops the packets ahead of the marker and
       the rest of the started one, closes the frame with a last beat with
       ``eg_tkeep`` = 0 and ``eg_tuser`` = 1 as soon as a credit is free,
       counts and answers.
     - bench ``timeout``; Murphi ``drain_move``
   * - R4
     - The 64-byte workload never has a key ending in beat 5, and a refill
       read of the descriptor store could be taken for a grant.
     - serious
     - Directed and mixed runs; latency figures are the worst over all runs;
       a descriptor written to an empty class goes straight to its head
       register, and the store is read exactly once for each grant.
     - bench ``latency``, ``sizes``, ``rebuild``; the fault
       ``tests/faults/extra_dispatch_stage.patch`` in the top's sign-off
       configuration, which fails the ``latency`` run (sign-off's
       ``faults`` check passes)
   * - R5
     - A core reset alone returns the table to equal weights, and the
       controller sends weights only on a modulation change, so a down
       carrier gets a quarter of the flows again.
     - serious
     - The integration notes require the controller to resend its weights
       when ``wt_ready`` rises; the bench's controller does so.
     - bench ``resets`` (weights (1,1,1,0), ``rst_n`` alone, resend,
       carrier 3 receives nothing)
   * - R6
     - A credit counter that starts at the limit and saturates there gains
       nothing when the limit is raised (a 24-cycle loop is held to 21.3 bits
       a cycle), and a core reset forgets beats still held in the chain.
     - serious
     - Beats in flight are counted and a beat is sent while the count is
       below the limit; ``rst_n`` must clear the chains' input stages.
     - bench ``credits`` (24-cycle loop at a limit of 32) and ``resets``
   * - R7
     - A synchronously reset held address and data clear while the core
       samples them (a torn write), and a core reset of the synchronizers'
       length lets a stale request through after the master got ERROR.
     - serious
     - Held registers have no reset and change only while the request is
       low; the core captures them only on its synchronized request; each
       reset's minimum length covers a full round trip.
     - bench ``reset_sweep`` (each reset at 40 ns in each cycle of a write,
       then a read-back); sign-off ``crossings`` (passes in the whole runs of
       both levels)
   * - R8
     - The grant rule counted one credit. With credits at 0.87 a cycle, a
       grant with one credit and six beats left gives the first beat at
       cycle 8 or later.
     - serious
     - Grant only when the packet being sent has at most six beats left and
       the free credits cover them plus one.
     - bench ``credits`` and ``latency`` (``grant_to_egress_cycles``)
   * - R9
     - The planned 52% left out the macros, while the flow and sign-off count
       them, so the frozen outline would disagree with the flow's figure.
     - medium
     - Utilization is standard cells and macros over the core.
     - own utilization figure against sign-off's ``utilisation_pct`` on the
       first placed partition (``runs/``): 54.3% with macros against 19.3%
       for cells alone; sign-off's figure comes with the first whole run
   * - R10
     - Sizing on synthesized cells misses the placed count; about five hold
       buffers on each SRAM input add about 3,200 instances per partition.
     - medium
     - ``CLASSES`` is chosen from the projected placed count and checked at
       the first routed run; always-full write masks are tied off; SRAM
       clock pins hang on the register tree.
     - ``placed_cells`` of the first placed partition and top (``runs/``):
       20,256 placed and 21,099 after the clock tree (79 hold buffers on
       SRAM inputs), top 22,015. First routed partition: 21,505 cells with
       881 shift hold buffers at ``CLASSES`` 8. At 7 the routed partition
       has 20,894 cells (about 20,250 projected at 6), so ``CLASSES`` is 7.
       The top's own cells, well over its estimate of 16,000, are counted
       by unit in the specification (Sizing), from its routed database

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With eight fixed class regions of 2 KB, the second of two back-to-back
       1,514-byte frames of one class is dropped while 14 KB of the buffer
       are empty. Full-size single-class traffic loses about a third.
     - serious
     - Buffer lines are allocated in blocks of eight from a pool shared by
       all classes, and a packet's first block is its descriptor.
     - bench ``credits`` (single-class burst of 1,514-byte frames) and
       ``sizes`` (pool filled with 1,536-byte packets)
   * - S2
     - Lookups restarted right after the last walk read. A lookup of row 127
       one cycle later found the old carrier with the tag clear, because the
       row's new entries were still being computed, and a later packet of the
       flow could overtake it.
     - serious
     - Lookups restart only once the last row's new entries are in the write
       register that the lookup path forwards from.
     - Murphi ``lookup_walk`` (its early-restart switch gives the
       counterexample); bench ``rebuild`` and ``drain``
   * - S3
     - The drain could start while accepted packets still waited in the
       ingress buffer: an unmoved packet waited about 2,000 cycles for its
       first queue write, and a packet already decided as parked reached the
       park buffer after the drain and stayed there.
     - serious
     - The drain starts only when the ingress buffer and lookup pipeline are
       empty and every accepted packet is dispatched or parked.
     - Murphi ``drain_move`` (a mutation that starts the drain early is
       caught); bench ``drain``
   * - S4
     - An asynchronous reset assertion reached the D inputs of
       synchronous-reset flops at an arbitrary time, so a live output such as
       ``in_tready`` could go metastable.
     - serious
     - Both resets are synchronized on assertion and release; the minimum
       lengths include those cycles.
     - sign-off ``crossings`` (reset through a synchronizer, passes at both
       levels);
       bench ``resets`` and ``reset_sweep``
   * - S5
     - A stopped carrier closed ingress for one timeout per parked packet
       (102 packets, 0.57 ms).
     - serious
     - After one parked packet for a carrier times out, its other parked
       packets in that drain are dropped without waiting.
     - bench ``timeout``; Murphi ``drain_move``
   * - S6
     - A hash-seed write in traffic moved flows between carriers with no
       marker or parking, so a flow could be reordered.
     - serious
     - A seed write is held until no rebuild is active, then applied behind
       a pause and a marker to every partition.
     - bench ``rebuild`` (seed write in traffic, order checked); Murphi
       ``drain_move``

Release 1.3 plan
================

The plan for release 1.3's change of function as a metal-only ECO on release
1.2's top (``ID`` version 2, ``STATUS.DRAIN_DROPPED``) was read in one pass
against the register block, the ECO stage, the patched top's sign-off
configuration, the scan scripts and the sign-off documentation. Each finding
was fixed in the plan before work started.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The ECO configuration's fault patches ``rtl/bnd_top.sv``, but the
       patched design reads its copy under ``build/eco``, so the latency run
       still passes and ``faults`` finds no catch.
     - moderate
     - The fault's entry remakes the patched copy with a ``build`` command.
     - sign-off ``faults`` in the patched top's whole run
   * - F2
     - A fresh clone has neither the patched copy nor its ``design.json``, so
       CI fails on a missing file, and CI already takes longer than its aim.
     - moderate
     - CI makes only the patched copy (``make eco-sources``) and runs
       ``lock,design,bench`` of the ECO configuration; its coverage and
       mutants run in ``make signoff``.
     - the first CI run after the patch lands
   * - F3
     - Linking the new flop into the nearest chain can put a ``clk`` flop on
       the ``hclk`` chain or join two clock leaves with no hold buffer, and
       both scan checks rejected any used spare flop.
     - serious
     - The flop joins only between two flops of its own ``clk`` leaf; the ECO
       writes its own chain file, and the scan shift simulation and the
       floorplan and scan target check read the used spares from the patch
       and judge them as logic flops.
     - ``make scansim-eco`` and ``make top-targets-eco`` on the patched top
   * - F4
     - ``word`` alone also selects the partitions' registers (0x400 and
       0x404 share the words of ``ID`` and ``STATUS``), so read terms joined
       after the choice between top and partition data would change
       ``CREDIT_LIMIT`` and ``EPOCH_TIMEOUT`` reads.
     - serious
     - The read terms join ahead of that choice and carry ``top_hit``; the
       bench reads both partition registers and unmapped words with the new
       bit set.
     - release 1.3's bench tests, on the patched RTL and on the final
       netlist (sign-off ``gatesim``)
   * - F5
     - One clean build (5 h 35 min for release 1.2) plus the ECO routing and
       a sign-off with a functional ``equiv`` does not fit in one working
       session.
     - minor
     - The ECO stage and its sign-off run beside the base top's sign-off with
       the threads split; release runs and hand-off may follow on the same
       build folder.
     - run times in release 1.3's run record

The model has no ``STATUS`` logic and stays out of the patch. The existing
bench writes to ``STATUS`` that set every bit but bit 4 change with the patch
to set every bit but the W1C ones, so they keep their meaning.
