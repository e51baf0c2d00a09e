================================
Quenepa-LLRC Interface
================================

The LLRC block takes equalized REs at its symbol input and returns combined
code blocks at its LDPC feeder output, both on the core clock ``clk``. Software
describes each block and starts and releases it through an AHB-Lite slave on the
fabric clock ``hclk``, and is told of its outcome by an interrupt. The rate
matching, the arithmetic and the timing inside the block are given in the
plan.

1 Ports
=======

The module header lists the ports in the order of the tables below. A clock
column entry names the clock to which the port is timed.

1.1 Core clock and reset
------------------------

The core clock and reset are listed below.

==========  ===  =====  =======  ==================================================================
Port        Dir  Width  Clock    Description
==========  ===  =====  =======  ==================================================================
clk         in   1               Core clock.
rst_n       in   1      async    Core reset, active low. It must stay low for at least two ``clk``
                                 cycles.
==========  ===  =====  =======  ==================================================================

1.2 Symbol input
----------------

The symbol input ports are listed below. Section 5 gives the protocol.

==========  ===  =====  =======  ==================================================================
Port        Dir  Width  Clock    Description
==========  ===  =====  =======  ==================================================================
sym_valid   in   1      clk      A beat is offered.
sym_ready   out  1      clk      The block takes the beat. Registered.
sym_re      in   352    clk      Eight REs. Lane k holds ``i`` at ``[44k+15:44k]`` and ``q`` at
                                 ``[44k+31:44k+16]``, both signed, and ``scale`` at
                                 ``[44k+43:44k+32]``, unsigned.
sym_mask    in   8      clk      Lane k is written when bit k is set.
sym_last    in   1      clk      Last beat of a slot.
==========  ===  =====  =======  ==================================================================

1.3 LDPC feeder
---------------

The LDPC request and output ports are listed below. Section 6 gives the
protocol.

==============  ===  =====  =======  ==============================================================
Port            Dir  Width  Clock    Description
==============  ===  =====  =======  ==============================================================
ldpc_req_valid  in   1      clk      A code-block request is offered.
ldpc_req_ready  out  1      clk      The block takes the request. Registered.
ldpc_req_cb     in   4      clk      Code block index of the request.
ldpc_valid      out  1      clk      An output beat is present. Registered.
ldpc_ready      in   1      clk      The decoder takes the beat.
ldpc_llr        out  384    clk      LLR m of the beat at ``[6m+5:6m]``, two's complement, -31 to 31.
ldpc_last       out  1      clk      Last beat of the code block.
==============  ===  =====  =======  ==============================================================

1.4 AHB-Lite and interrupt
--------------------------

The AHB-Lite slave and interrupt ports are listed below. Section 3 gives the
slave's behaviour.

==========  ===  =====  =======  ==================================================================
Port        Dir  Width  Clock    Description
==========  ===  =====  =======  ==================================================================
hclk        in   1               Fabric clock.
hresetn     in   1      hclk     Fabric reset, active low, deasserted synchronously to ``hclk``.
                                 It must stay low for at least two ``hclk`` cycles.
hsel        in   1      hclk     Slave select.
hwrite      in   1      hclk     Write transfer.
hready      in   1      hclk     Previous transfer complete on the bus.
haddr       in   12     hclk     Byte address.
htrans      in   2      hclk     Transfer type.
hsize       in   3      hclk     Transfer size.
hburst      in   3      hclk     Burst type, ignored.
hprot       in   4      hclk     Protection, ignored.
hwdata      in   32     hclk     Write data.
hreadyout   out  1      hclk     Transfer complete.
hresp       out  1      hclk     ERROR response when high.
hrdata      out  32     hclk     Read data.
irq         out  1      hclk     Interrupt, active high level. Registered.
==========  ===  =====  =======  ==================================================================

1.5 Scan and test
-----------------

The scan and test ports are listed below. The plan gives the chains.

==========  ===  =====  =======  ==================================================================
Port        Dir  Width  Clock    Description
==========  ===  =====  =======  ==================================================================
scan_en     in   1               Scan shift enable, 1 in shift mode.
test_mode   in   1               Test mode, 1 in shift mode.
scan_in     in   17              Chains 0 to 15 in the ``clk`` domain, chain 16 in the ``hclk``
                                 domain.
scan_out    out  17              Chain outputs.
==========  ===  =====  =======  ==================================================================

1.6 Port timing
---------------

The port budgets are listed below as the external delay on each side of the
block. Every port, clocks included, is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF.

==============================================  =====  ==================================
Ports                                           Mode   External delay, input and output
==============================================  =====  ==================================
``sym_*``                                       func   425 ps
``ldpc_*``                                      func   470 ps
AHB-Lite ports, ``hresetn`` and ``irq``         func   1.0 ns
``rst_n``                                       func   asynchronous
Every port                                      shift  30% of the shift period
==============================================  =====  ==================================

2 Registers
===========

2.1 Register map
----------------

The registers are listed below. Offsets are byte addresses on ``haddr``.
Reserved bits read 0 and ignore writes.

============  ===================  ======  ============  ==================================================
Offset        Name                 Access  Reset         Description
============  ===================  ======  ============  ==================================================
0x000         ID                   RO      0x4C4C5243    Block identifier.
0x004         CTRL                 WO      none          Commands.
0x008         STATUS               RO      see fields    Pending commands and the core's state.
0x00C         EVENTS               RW1C    0x0           Outcome events.
0x010         IRQ_ENABLE           RW      0x0           Interrupt enables for EVENTS.
0x020         CFG_MODE             RW      none          Modulation, base graph and grant shape.
0x024         CFG_LIFT             RW      none          Lifting size and circular-buffer length.
0x028         CFG_FILLER           RW      none          Filler bits per code block.
0x02C         CFG_RV               RW      none          Redundancy-version order.
0x030         CFG_SCRAMBLE         RW      none          Scrambling initialization.
0x040 + 4r    CFG_SYMBOLS(r)       RW      none          Symbols of code block r per slot, r = 0 to 15.
============  ===================  ======  ============  ==================================================

The registers from 0x020 to 0x07C are the descriptors. They have no reset, so a
fabric reset never changes what the core copies, and they are undefined until
written. Software must write all descriptors that a block uses before its
first start.

2.2 ID
------

The ID register holds one field.

=======  ====  ======  ============  =======================================
Bits     Name  Access  Reset         Description
=======  ====  ======  ============  =======================================
[31:0]   ID    RO      0x4C4C5243    Reads "LLRC" in ASCII.
=======  ====  ======  ============  =======================================

2.3 CTRL
--------

The CTRL fields are listed below. Writing 1 acts and writing 0 has no effect.
Reads return 0.

=======  ========  ======  =====  ==============================================================
Bits     Name      Access  Reset  Description
=======  ========  ======  =====  ==============================================================
[0]      START     WO      0      Checks the descriptors and starts a block (section 4.1).
[1]      RELEASE   WO      0      Releases the active block (section 4.3).
=======  ========  ======  =====  ==============================================================

2.4 STATUS
----------

The STATUS fields are listed below. The core's bits reach the fabric through a
synchronizer each, so two of them can change one ``hclk`` cycle apart. The
synchronizers have no reset, so these bits stay valid through a fabric reset.

=======  ================  ======  =====  ===========================================================
Bits     Name              Access  Reset  Description
=======  ================  ======  =====  ===========================================================
[0]      START_PENDING     RO      0      A start waits for the core's acknowledge.
[1]      RELEASE_PENDING   RO      0      A release waits for the core's acknowledge.
[2]      ACTIVE            RO      0      A block is active in the core, from its start acknowledge
                                          to its release.
[3]      RECEIVED          RO      0      The active block has been received completely.
[4]      CORE_RESET        RO      0      The core is in reset.
[5]      LENGTH_ERROR      RO      0      A slot's length disagreed with ``sym_last`` (section 5).
                                          Sticky until the next start is acknowledged.
[6]      BAD_REQUEST       RO      0      A request named a code block beyond the block (section 6).
                                          Sticky until the next start is acknowledged.
=======  ================  ======  =====  ===========================================================

START_PENDING and RELEASE_PENDING are reset by ``hresetn``. The other bits
follow the core and are reset by ``rst_n``.

2.5 EVENTS
----------

The EVENTS fields are listed below. Writing 1 clears a bit. A bit that is set by
its event in the same cycle as it is cleared stays set.

=======  ========  ======  =====  ==============================================================
Bits     Name      Access  Reset  Description
=======  ========  ======  =====  ==============================================================
[0]      DONE      RW1C    0      A started block has been received.
[1]      ERROR     RW1C    0      A START found invalid descriptors.
[2]      ABORTED   RW1C    0      A start or its block was ended by a core reset.
[3]      RELEASED  RW1C    0      A release was acknowledged.
=======  ========  ======  =====  ==============================================================

2.6 IRQ_ENABLE
--------------

The IRQ_ENABLE register holds one field. ``irq`` is the registered OR of
``EVENTS & IRQ_ENABLE``, so it rises one ``hclk`` cycle after an enabled event
is set and falls one cycle after the last enabled event is cleared or disabled.

=======  ========  ======  =====  ==============================================================
Bits     Name      Access  Reset  Description
=======  ========  ======  =====  ==============================================================
[3:0]    ENABLE    RW      0x0    Bit n enables EVENTS bit n onto ``irq``.
=======  ========  ======  =====  ==============================================================

2.7 CFG_MODE
------------

The CFG_MODE fields are listed below.

=========  ================  ======  =====  =========================================================
Bits       Name              Access  Reset  Description
=========  ================  ======  =====  =========================================================
[1:0]      QM                RW      none   Modulation: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM (Qm = 2,
                                            4, 6, 8).
[4]        BG                RW      none   Base graph: 0 BG1, 1 BG2.
[11:8]     CB_COUNT_M1       RW      none   Code blocks per slot, minus one.
[18:16]    SLOTS_M1          RW      none   Slots per transmission, minus one.
[26:24]    TRANSMISSIONS_M1  RW      none   Transmissions, minus one.
=========  ================  ======  =====  =========================================================

2.8 CFG_LIFT
------------

The CFG_LIFT fields are listed below.

=========  ======  ======  =====  ==============================================================
Bits       Name    Access  Reset  Description
=========  ======  ======  =====  ==============================================================
[8:0]      ZC      RW      none   Lifting size Zc.
[30:16]    NCB     RW      none   Circular-buffer length Ncb.
=========  ======  ======  =====  ==============================================================

2.9 CFG_FILLER
--------------

The CFG_FILLER register holds one field.

=========  ======  ======  =====  ==============================================================
Bits       Name    Access  Reset  Description
=========  ======  ======  =====  ==============================================================
[13:0]     F       RW      none   Filler bits per code block.
=========  ======  ======  =====  ==============================================================

2.10 CFG_RV
-----------

The CFG_RV fields are listed below. Transmission t uses entry ``t mod 4``.

=========  ======  ======  =====  ==============================================================
Bits       Name    Access  Reset  Description
=========  ======  ======  =====  ==============================================================
[1:0]      RV0     RW      none   Redundancy version of transmissions 0 and 4.
[3:2]      RV1     RW      none   Redundancy version of transmissions 1 and 5.
[5:4]      RV2     RW      none   Redundancy version of transmissions 2 and 6.
[7:6]      RV3     RW      none   Redundancy version of transmissions 3 and 7.
=========  ======  ======  =====  ==============================================================

2.11 CFG_SCRAMBLE
-----------------

The CFG_SCRAMBLE register holds one field.

=========  ======  ======  =====  ==============================================================
Bits       Name    Access  Reset  Description
=========  ======  ======  =====  ==============================================================
[30:0]     C_INIT  RW      none   Initial value of the scrambler's x2 sequence.
=========  ======  ======  =====  ==============================================================

2.12 CFG_SYMBOLS(r)
-------------------

Each CFG_SYMBOLS register holds one field. Registers beyond CB_COUNT are not
used.

=========  =======  ======  =====  ==============================================================
Bits       Name     Access  Reset  Description
=========  =======  ======  =====  ==============================================================
[16:0]     SYMBOLS  RW      none   Symbols of code block r in each slot, ``E_r / Qm``.
=========  =======  ======  =====  ==============================================================

2.13 Descriptor checks
----------------------

A START checks the descriptors against the conditions below, with N, K, FS and
FE as defined in the plan. A START that fails any of them ends with ERROR.

- ``Zc >= 2``
- ``Ncb <= N``
- ``F < K - 2 Zc``
- ``FS >= 8`` and ``Ncb - FE >= 8``
- ``CB_COUNT * ceil(Ncb / 64) * 64 <= 32768``
- ``SYMBOLS(r) >= 108`` for every ``r < CB_COUNT``
- ``Ncb - F >= 106``

The last two rules bound the words that one row can complete from the beats
still in flight after the almost-full flag. With both met, an exact count over
every buffer geometry and segment start finds at most 21 words, which is what
RESERVE covers (plan 5.1). One symbol or one position less (107 symbols, or
``Ncb - F = 105``) allows 22 words, and a request FIFO can then overflow. The cost is that every code block must carry
at least 108 Qm bits in each slot and that buffers of fewer than 106
non-filler positions are refused. With Zc = 1, N is at most 66, so a
descriptor that fails ``Zc >= 2`` also fails ``Ncb - F >= 106``.

3 AHB-Lite behaviour
====================

The slave samples a transfer at an ``hclk`` edge at which ``hsel``, ``hready``
and ``htrans[1]`` are high. Bursts are taken as a sequence of single transfers,
and ``hburst`` and ``hprot`` are ignored. The responses are listed below.

=====================================================  ========================================================
Transfer                                               Response
=====================================================  ========================================================
IDLE or BUSY                                           OKAY, no wait state.
Word (``hsize = 2``) to an address in the map          OKAY, no wait state, except for the writes below.
Any other size, an unaligned address, or an address    ERROR in two cycles, ``hreadyout`` low then high with
not in the map                                         ``hresp`` high in both. A write has no effect.
Descriptor write while START_PENDING is set            ERROR, and the register keeps its value.
Descriptor write while the start acknowledge is        Wait states until the acknowledge is seen low, at most
still seen high after START_PENDING has cleared        five, then OKAY and the write takes effect.
Write to CTRL while the start or release acknowledge   Wait states until it is seen low, at most five, then
is still seen high after its pending bit has cleared   OKAY and the write takes effect.
Write to ID or STATUS                                  OKAY, no effect.
Read of CTRL                                           OKAY, reads 0.
Any transfer while ``hresetn`` is low                  Ignored, ``hreadyout`` high and ``hresp`` low.
=====================================================  ========================================================

Read data is driven in the data phase. A read that follows a write to the same
register in the next transfer returns the written value. The slave takes a
transfer in the first ``hclk`` cycle after ``hresetn`` rises.

4 Block life as seen by software
================================

4.1 Start
---------

Software writes the descriptors and then CTRL.START. The START is handled at the
write as below, in the order of the table.

=====================================================  ==================================================
Condition at the write                                 Effect
=====================================================  ==================================================
STATUS.CORE_RESET is set                               EVENTS.ABORTED is set, and nothing else changes.
START_PENDING is set                                   Ignored.
A descriptor check fails                               EVENTS.ERROR is set, and nothing else changes.
Otherwise                                              START_PENDING is set and the start is requested.
=====================================================  ==================================================

The core acknowledges a pending start when no block is active, that is after
the release of the previous block, and copies the descriptors at the
acknowledge. START_PENDING clears when the fabric sees the acknowledge, and
STATUS.ACTIVE sets. The block then clears the store, after which it takes
symbols. A start that is pending while a block runs never changes that block's
symbol input or readouts.

4.2 Outcomes
------------

Every START that is not ignored ends in exactly one of the outcomes below.

==========  =================================================================================
Outcome     Condition
==========  =================================================================================
DONE        All words of all slots of the block have been written. STATUS.RECEIVED rises
            and EVENTS.DONE is set.
ERROR       A descriptor check failed at the write.
ABORTED     The core was seen in reset at the write, or a core reset was seen while the start
            was pending or while its block was active and not yet DONE, or the block was
            released before DONE. A core reset that the fabric sees at the same ``hclk``
            edge as RECEIVED gives ABORTED.
==========  =================================================================================

A core reset after DONE ends the block without a further event. After a fabric
reset the fabric no longer follows a block that it started before. That block
runs on, STATUS shows its state, and neither DONE nor ABORTED is reported for
it.

4.3 Release
-----------

CTRL.RELEASE sets RELEASE_PENDING and requests a release. Once the request
reaches the core, no further beat or readout request is taken. The last beat
or request is taken at the third ``clk`` edge after the ``hclk`` edge that
completes the RELEASE write, or at the fourth when the synchronizer resolves
a cycle late, and none after it. The core releases the
active block after any readout in progress has sent its last beat. A request
that still waits for its code block to become readable when the release reaches
the core is answered with one beat of zero LLRs and ``ldpc_last``, without
STATUS.BAD_REQUEST, because an abandoned code block never becomes readable.
A release before
the block is RECEIVED abandons the block, which ends with ABORTED unless a
fabric reset came after its start (section 4.2). A release
that finds no active block is acknowledged at once. In each case
RELEASE_PENDING clears and EVENTS.RELEASED is set when the fabric sees the
acknowledge, and STATUS.ACTIVE and STATUS.RECEIVED clear. A RELEASE while
RELEASE_PENDING is set is ignored. A release that is pending during a core reset
is acknowledged when the core leaves reset, as a release with no active block.

5 Symbol input
==============

A beat is taken at a ``clk`` edge at which ``sym_valid`` and ``sym_ready`` are
both high. The source may change or withdraw a beat that has not been taken.
``sym_ready`` is high only while the active block receives symbols and no tile
is almost full. It is low in reset, outside RECEIVE, after the last slot and
once a release has reached the core (section 4.3). It
can also fall for a few cycles after a beat that crosses a code-block edge, and
after an early ``sym_last`` while the hub skips the code blocks left out. Once a
slot of the block has ended with an early ``sym_last``, it can also fall ahead of
a beat that starts a code block, crosses into one or ends its slot, or ahead of
the beat before it, until the hub has the row starts of the code block that
follows: the hub drops the row starts that it had computed for the code blocks
left out and computes the next slot's afresh. It depends only on the running
block.

Slots arrive transmission by transmission. A slot has
``NSYM = sum(SYMBOLS(r), r < CB_COUNT)`` symbols and ``ceil(NSYM / 8)`` beats.
Beat ``b`` of a slot holds symbols ``8b`` to ``8b+7`` in lanes 0 to 7. Lane
``k`` is written only if ``sym_mask[k]`` is set and ``8b + k < NSYM``. A lane
with its mask bit clear is an erased RE. It still occupies its symbol and its
scrambling bits, and nothing is added at its positions.

A slot ends at the beat with ``sym_last`` or when NSYM symbols have been taken,
whichever comes first. The cases are listed below.

=====================================================  =====================================  ============
Case                                                   Slot ends                              LENGTH_ERROR
=====================================================  =====================================  ============
``sym_last`` on the beat that holds symbol NSYM-1      at that beat                           unchanged
``sym_last`` on an earlier beat                        at that beat, the rest is unreceived   set
No ``sym_last`` on the beat that holds symbol NSYM-1   at that beat, the next beat begins     set
                                                       the next slot
=====================================================  =====================================  ============

6 LDPC requests and output
==========================

A request is taken at a ``clk`` edge at which ``ldpc_req_valid`` and
``ldpc_req_ready`` are both high, and ``ldpc_req_cb`` is sampled there. A
request that has not been taken may be changed or withdrawn.
``ldpc_req_ready`` is high when the feeder is idle and a block is active and not
clearing, and does not depend on ``ldpc_req_cb``. It is low while the feeder
serves a request, and from the time a release reaches the core (section 4.3)
until the next block has cleared the store.

A request for a code block that is not yet readable waits inside until the
code block's segment of the last slot has been written, and is then served. A
request with ``ldpc_req_cb >= CB_COUNT`` is answered with one beat of zero LLRs
and ``ldpc_last``, and sets STATUS.BAD_REQUEST.

The answer to a request for code block ``r`` has ``ceil(Ncb / 64)`` beats.
Beat ``b`` carries positions ``64b`` to ``64b+63`` of the circular buffer, with
position ``64b + m`` as LLR ``m``, and ``ldpc_last`` is high on the last beat.
The value of each LLR is listed below.

=====================================================  ==========================================
Position                                               LLR
=====================================================  ==========================================
Filler, ``FS <= p < FE``                               +31
Beyond the buffer, ``p >= Ncb`` (last beat only)        0
Received                                               ``clamp(s, -31, 31)`` of the stored sum
Never received                                         0
=====================================================  ==========================================

``ldpc_valid`` stays high, with the beat unchanged, until the beat is taken at
an edge at which ``ldpc_ready`` is high. ``ldpc_ready`` may fall in any cycle,
and no beat is lost or repeated. The latency of the first beat is given by the
readout schedule in the plan.

7 Requests that meet
====================

The cases in which two requests meet on one address or resource are listed
below with their outcome, or with the statement that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Several contributions to one position, from rows of one slot, from a
       row that wraps within its slot, or from different slots and
       transmissions
     - The order is free. With P the sum of the positive contributions and N
       the sum of the negative ones, the LLR read out lies between
       ``clamp(max(-127, N), -31, 31)`` and ``clamp(min(127, P), -31, 31)``.
       Where ``P <= 127`` and ``N >= -127`` no order saturates, and the LLR is
       exactly ``clamp(P + N, -31, 31)``.
   * - Readout of a code block against combining into the same code block
     - They never meet. A readout starts only on a readable code block.
   * - Readout against combining into other code blocks at a macro read port
     - The read port is reserved ahead of the readout. Grants wait until the
       readout has issued its last read, and no word is lost or altered.
   * - Readout against the clear of the store
     - They never meet. Requests are not taken during the clear, and the next
       clear follows the release, which waits for the readout.
   * - RELEASE against a readout in progress
     - The release waits until the readout's last beat has been taken. No
       request is taken once the release has reached the core.
   * - RELEASE before the block is received
     - The block is abandoned and ends with ABORTED, and RELEASED is set.
   * - START of the next block during the slots or readouts of the running
       block
     - The start stays pending. The running block's symbols and readouts go
       on, and the start is acknowledged after the release.
   * - Descriptor write while a block runs and no start is pending
     - The write takes effect and applies to the next START only.
   * - Descriptor write while a start is pending or its handshake closes
     - See section 3. The core's copy never mixes old and new values.
   * - START and RELEASE
     - A RELEASE acts on the block that is active when it reaches the core. A
       START written together with a RELEASE, or after it, reaches the core
       after that RELEASE, and a pending START never holds up a RELEASE. A
       START written before a RELEASE and still pending may reach the core
       before or after it.
   * - START while START_PENDING is set, RELEASE while RELEASE_PENDING is set
     - Ignored.
   * - Event set in the cycle in which software clears it
     - The event bit stays set.
   * - Request while a readout is in progress
     - ``ldpc_req_ready`` is low, and the request waits.

8 Resets
========

The plan gives what each reset does inside the block and the window after each
``rst_n`` edge in which the AHB side may still see the old core state. The
accesses during and right after each reset have the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After the reset
   * - ``hresetn`` alone
     - AHB transfers are ignored and ``irq`` is low. The symbol input, the
       LDPC feeder and the running block go on.
     - The slave takes a transfer in the first ``hclk`` cycle. EVENTS,
       IRQ_ENABLE, START_PENDING and RELEASE_PENDING are 0, and the
       descriptors keep their values. A start or release that was pending is
       withdrawn, unless the core had already taken it, which STATUS then
       shows. A release still waiting for a readout is withdrawn, and the
       block stays active. The core takes a withdrawn start only while ``hresetn`` is still
       low, so no descriptor write after the reset reaches its copy.
   * - ``rst_n`` alone
     - ``sym_ready``, ``ldpc_req_ready`` and ``ldpc_valid`` are low, and a
       readout in progress is dropped. Beats and requests taken between the
       ``rst_n`` edge and the core reset are discarded. The AHB slave works
       on and descriptor writes take effect. A START written after the window
       ends with ABORTED at once. A start that is pending, or an active block
       that is not yet DONE, ends with ABORTED when the reset is seen.
     - ``sym_ready`` and ``ldpc_req_ready`` stay low until a new block has
       been started and has cleared the store, so a beat or request offered
       in the first ``clk`` cycle is not taken. A START inside the window
       ends with ABORTED or becomes pending, and either is correct.
   * - Both
     - As for each reset alone.
     - EVENTS reads 0, and no ABORTED follows for a start or block from
       before the resets, because the fabric reset withdrew them. Accesses
       between the end of ``hresetn`` and the end of the core reset follow the
       ``rst_n`` row. The descriptors keep their values, and are undefined
       after power-up until written.

9 Tile ports
============

Every tile port is timed to ``clk`` and registered inside the tile. The plan
gives the latency between them. The ports are listed by group below.

9.1 Clock, reset and scan
-------------------------

The clock, reset and scan ports of the tile are listed below.

==========  ===  =====  ================================================================
Port        Dir  Width  Description
==========  ===  =====  ================================================================
clk         in   1      Core clock.
rst_n       in   1      Synchronous reset from a hub register, registered again.
scan_en     in   1      Scan shift enable.
test_mode   in   1      Test mode.
scan_in     in   2      Scan chain inputs.
scan_out    out  2      Scan chain outputs, tied low in the RTL and stitched by the flow.
==========  ===  =====  ================================================================

9.2 Descriptor
--------------

The descriptor ports of the tile are listed below.

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
cfg_qm        in   2      Modulation code.
cfg_ncb       in   15     Ncb.
cfg_len       in   15     L, the non-filler length.
cfg_fstart    in   15     FS, the first filler position.
cfg_fcount    in   14     F, the filler count.
cfg_clear     in   1      One-cycle pulse that clears all 512 words in the 128 cycles after
                          the pulse, and the bank may be used from the 129th. Nothing else
                          uses the bank during the clear.
============  ===  =====  ================================================================

9.3 Demapper lane
-----------------

The demapper lane ports of the tile are listed below.

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
re_valid      in   1      An RE is present on this lane.
re_data       in   44     ``{scale, q, i}`` of the RE.
re_scr        in   8      Scrambling bit of LLR j at ``[j]``.
dm_valid      out  1      Demapped LLRs are present.
dm_llr        out  48     LLR j at ``[6j+5:6j]``. LLRs from Qm up are 0.
============  ===  =====  ================================================================

9.4 Stream engine
-----------------

The stream engine ports of the tile are listed below. A segment is the part of
one slot that belongs to one code block.

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
st_valid      in   1      A beat for this row is present.
st_llr        in   48     LLR of lane k at ``[6k+5:6k]``.
st_lane       in   8      Lanes that belong to this segment, a contiguous range.
st_mask       in   8      Lanes to write, a subset of ``st_lane``.
st_first      in   1      First beat of a segment. ``st_start`` and ``st_base`` are valid.
st_last       in   1      Last beat of a segment. The partial word is flushed after it.
st_start      in   15     Non-filler index q of the segment's lowest lane in ``st_lane``.
st_base       in   9      Word address of the code block's start, divided by 8.
============  ===  =====  ================================================================

9.5 Request FIFO
----------------

The request FIFO ports of the tile are listed below. Entry 0 is the head.

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
rq_valid      out  3      Entry j is present at ``[j]``.
rq_tile       out  9      Destination tile of entry j at ``[3j+2:3j]``.
rq_end        out  3      Entry j is the last word of its segment.
rq_full       out  1      Almost full.
rq_pop        in   1      Pop the head, at most once per cycle.
rq_data       out  48     Popped word, lane l at ``[6l+5:6l]``.
rq_mask       out  8      Lane mask of the popped word.
rq_addr       out  9      Local address of the popped word.
============  ===  =====  ================================================================

9.6 Bank slice
--------------

The bank slice ports of the tile are listed below.

============  ===  =====  ================================================================
Port          Dir  Width  Description
============  ===  =====  ================================================================
bk_valid      in   1      A word to combine is present.
bk_data       in   48     Its LLRs, lane l at ``[6l+5:6l]``.
bk_mask       in   8      Its lane mask.
bk_addr       in   9      Its local address.
rd_valid      in   1      A readout read is present.
rd_addr       in   9      Local address of the read.
rd_data       out  48     ``clamp(s, -31, 31)`` of lane l at ``[6l+5:6l]``.
============  ===  =====  ================================================================

Appendix A Test case files
==========================

Each test case lies in ``tests/cases/NAME/`` and is written by
``tests/cases/generate.py`` from the reference model. Every file can be read by
``$readmemh``, holds one value per line and has no comment except an optional
first line that starts with ``//``. Every case passes the descriptor checks
unless its name starts with ``bad_``. The files are listed below.

================  ===================================  ==========================================
File              Lines                                Content
================  ===================================  ==========================================
meta.hex          8 words of 32 bits                   Case figures, listed below.
regs.hex          2 x n_regs words of 32 bits          Byte offset and data of each register
                                                       write, in order, before START. START
                                                       itself is written by the testbench.
beats.hex         n_beats values of 361 bits           ``{sym_last, sym_mask[7:0], sym_re[351:0]}``
                  (91 hex digits)                      of each beat in order.
expect_lo.hex     n_cb x beats_per_cb values of 384    Lower bound of each output LLR, lane m at
                  bits (96 hex digits)                 ``[6m+5:6m]``, code block 0 first.
expect_hi.hex     as expect_lo.hex                     Upper bound of each output LLR, equal to
                                                       the lower bound where the value is exact.
================  ===================================  ==========================================

The words of ``meta.hex`` are listed below.

=====  ==================  ==================================================================
Word   Name                Content
=====  ==================  ==================================================================
0      n_regs              Register writes in ``regs.hex``.
1      n_beats             Beats in ``beats.hex``.
2      n_cb                Code blocks.
3      beats_per_cb        ``ceil(Ncb / 64)``.
4      n_slots             Slots in all, transmissions times slots per transmission.
5      qm                  Modulation code of CFG_MODE.QM.
6      ncb                 Ncb.
7      llrs_offered        Sum over the beats of the written lanes times Qm.
=====  ==================  ==================================================================
