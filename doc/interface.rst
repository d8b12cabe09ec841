Harbor-EQ interface
===================

Harbor-EQ takes the complex samples of one diversity channel from frame sync, equalizes each packet with taps solved from its own preamble, and sends one equalized sample per bit to the trellis detector. This page gives what you see at the ports and registers of ``harbor_eq``, fully enough to verify the block from outside. The arithmetic behind the output values is in the plan (Numerical format). The page describes revision 1 of the block as release 1.4 has it. Revision 0, which is release 1.0, differs in three register fields, and Revisions says how software tells the two apart and what the earlier releases do differently.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 155 MHz (6.45 ns). Every datapath, the SRAMs, the registers and BIST.
   * - ``core_rst_n``
     - in
     - Active low, asserted asynchronously, released through a two-flop synchronizer on ``core_clk``.
   * - ``reg_clk``
     - in
     - 20 MHz (50 ns), asynchronous to ``core_clk``. Register port only.
   * - ``reg_rst_n``
     - in
     - Active low, asserted asynchronously, released through a two-flop synchronizer on ``reg_clk``.

Each reset must be held low for at least three ``reg_clk`` cycles, and never less than 150 ns. That clears the reset synchronizers of both domains and both handshake synchronizers. The reset minimum and every count of clock edges on this page hold for ``core_clk`` at 155 MHz and ``reg_clk`` at any frequency up to 20 MHz.

A core reset alone does the following:

* The sample stream stops. ``s_axis_tready`` is 0 while the core is in reset and for the two ``core_clk`` cycles of synchronizer release.
* ``m_axis_tvalid`` is 0 while the core is in reset. Output words that had not been transferred are lost.
* Buffer, packet queue, estimator, solver, both tap sets and every register return to their reset values. Both tap sets become zero.
* ``reg_irq`` falls on the second or third ``reg_clk`` edge after ``core_rst_n`` falls, because ``IRQ_STATUS`` and ``IRQ_ENABLE`` are cleared. It stays 0 until you enable a bit again.
* After reset, ingress accepts and discards samples until the first sample with ``s_axis_tuser`` set. That sample starts a new packet.
* ``reg_ack`` changes only on ``reg_clk`` edges. It falls on the third ``reg_clk`` edge after ``core_rst_n`` falls, or on the fourth when the fall comes within a flop's setup time of the first edge, and it stays low until the core has left reset. Up to that edge, a transfer that the core executed before the reset can still be acknowledged, with the read data of its execution. Such a write runs once more after the reset when ``reg_req`` is still registered high as the core leaves reset. A request that is held high through the core reset is executed once after the core leaves reset, and acknowledged if ``reg_req`` is still high on the edge at which ``reg_ack`` would rise. It may also have been executed before the reset, which undoes it. Whenever such a request is dropped, every later transfer is acknowledged by its own execution alone, on the third ``reg_clk`` edge after the edge that registers it.

A register reset alone does the following:

* ``reg_ack`` falls at once and stays low until the reset is released.
* The registered request is cleared, and the core's copy of it is cleared two ``core_clk`` cycles later. A transfer that the core had not yet executed is either executed whole, from the held address and data, or not at all. A transfer that the core had already executed keeps its effect, but is not acknowledged.
* Traffic on both streams goes on, and no register value changes. Events during the reset still set their bits of ``IRQ_STATUS``.
* ``reg_irq`` falls at once and is 0 until the fourth or fifth ``reg_clk`` edge after ``reg_rst_n`` rises. From that edge on it shows the interrupt again.

Sample stream (west edge)
-------------------------

An AXI4-Stream slave on ``core_clk``. A transfer happens on a rising edge at which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[23:0]``
     - in
     - One complex sample. I in bits 11:0 and Q in bits 23:12, both two's complement.
   * - ``s_axis_tuser``
     - in
     - 1 on the first sample of a packet, which is the first sample of its preamble.
   * - ``s_axis_tvalid``
     - in
     - The sample is valid.
   * - ``s_axis_tready``
     - out
     - The block can take a sample.

A packet starts at a sample with ``s_axis_tuser`` set and ends at the sample before the next one. It can also be ended by writing ``CTRL.FLUSH``, which you need for the last packet of a stream, because the equalizer cannot finish a packet before it knows where the packet ends. Samples after a flush and before the next packet start are accepted and discarded. ``s_axis_tready`` is 0 when the packet buffer is full, when a sample with ``s_axis_tuser`` set arrives while the packet queue holds eight packets, and in reset. A packet leaves the queue when its last output has been sent.

Equalized stream (east edge)
----------------------------

An AXI4-Stream master on ``core_clk``. ``m_axis_tdata``, ``m_axis_tuser`` and ``m_axis_tvalid`` are held while ``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[31:0]``
     - out
     - One equalized sample per bit. I in bits 15:0 and Q in bits 31:16, two's complement, saturated.
   * - ``m_axis_tuser``
     - out
     - 1 on the first output of a packet.
   * - ``m_axis_tvalid``
     - out
     - The output is valid.
   * - ``m_axis_tready``
     - in
     - The trellis detector takes the output.

A packet of L samples gives exactly ceil(L / 2) outputs, in order, and every output of a packet is filtered with the taps that belong to that packet. The output stream never stalls the input stream directly. When ``m_axis_tready`` stays low, the buffer fills, and ``s_axis_tready`` then falls. No sample is lost and no output is repeated, however long the stall lasts.

Register port (south edge)
--------------------------

A four-phase request and acknowledge port on ``reg_clk``. Every register is 32 bits wide and addressed by a word address.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request. Raise it with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and hold all four until ``reg_ack`` is 1.
   * - ``reg_we``
     - in
     - 1 for a write, 0 for a read.
   * - ``reg_addr[7:0]``
     - in
     - Word address.
   * - ``reg_wdata[31:0]``
     - in
     - Write data.
   * - ``reg_ack``
     - out
     - Acknowledge. It rises once the transfer has been executed. Drop ``reg_req`` after it, and raise the next request only after ``reg_ack`` has fallen.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is 1 after a read. It is captured in ``reg_clk`` flops on the edge at which ``reg_ack`` rises, and held until the next read is acknowledged.
   * - ``reg_irq``
     - out
     - Interrupt, on ``reg_clk``. 1 while any bit of ``IRQ_STATUS`` is set whose bit in ``IRQ_ENABLE`` is set, with the delay given below.

The block registers ``reg_req`` on ``reg_clk`` and, on the same edge, holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` in flops of its own for the rest of the transfer. The request and the acknowledge each cross through a two-flop synchronizer. ``reg_ack`` rises on the third ``reg_clk`` edge after the edge that registers ``reg_req``, and falls on the third ``reg_clk`` edge after the edge that registers the fall of ``reg_req``. The core executes a transfer in the ``core_clk`` cycle in which it first sees the synchronized request, and a read returns the register's value in that cycle.

The interrupt is formed in a ``core_clk`` flop and reaches ``reg_irq`` through a two-flop synchronizer on ``reg_clk``. When a bit of ``IRQ_STATUS`` or ``IRQ_ENABLE`` changes on a ``core_clk`` edge, the flop follows on the next ``core_clk`` edge, and ``reg_irq`` on the second or third ``reg_clk`` edge after that. The delay is the same for every bit. When you clear the last enabled bit, by a write to ``IRQ_STATUS`` or to ``IRQ_ENABLE``, ``reg_irq`` has fallen at the latest on the ``reg_clk`` edge at which ``reg_ack`` of that write rises, so an interrupt handler that returns after the acknowledge does not see the same interrupt twice.

Registers
---------

Addresses that the table does not list read as zero and ignore writes. Bits outside the listed fields read 0 and ignore writes. RW fields reset to the value given, RO fields are set by the hardware, and W1C bits are cleared by writing 1. A write of any value clears a field marked write clears.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Field
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - 31:0
     - RO
     - 0x48455131
     - Block identifier.
   * - 0x01
     - ``CTRL``
     - 0 ``FLUSH``
     - W
     - 0
     - Writing 1 ends the packet that is being received, as a new packet start would. A sample accepted in the cycle in which the write executes is the packet's last. Reads as 0. It has no effect when no packet is open.
   * - 0x02
     - ``STATUS``
     - 0 ``IDLE``, 1 ``SOLVER_BUSY``, 2 ``ESTIMATE_HELD``, 3 ``SHADOW_FULL``, 4 ``BUFFER_EMPTY``, 5 ``BUFFER_FULL``, 11:8 ``QUEUE_COUNT``, 15:12 ``SOLVER_LANES``, 19:16 ``REVISION``
     - RO
     - 
     - ``IDLE`` is 1 when the buffer and the packet queue are empty and the estimator, solver and equalizer have nothing in progress. ``SOLVER_BUSY`` is 1 from the hand-over of an estimate to its tap write, ``ESTIMATE_HELD`` from the end of a preamble until the solver takes its estimate, ``SHADOW_FULL`` from a tap write until the equalizer makes the shadow set active, ``BUFFER_EMPTY`` while the buffer holds no sample and none is being read out, and ``BUFFER_FULL`` while the buffer holds 4,096 samples and takes no more. ``SOLVER_LANES`` gives the lane count of this build. ``REVISION`` reads 1. Revision 0 reads 0 there (Revisions).
   * - 0x03
     - ``IRQ_STATUS``
     - 0 ``TAPS_READY``, 1 ``PIVOT_CLAMPED``, 2 ``ESTIMATE_DROPPED``, 3 ``BUFFER_FULL``, 4 ``PACKET_DONE``
     - W1C
     - 0
     - ``TAPS_READY`` is set when a solution has been written to the shadow tap set. ``PIVOT_CLAMPED`` when a pivot was clamped. ``ESTIMATE_DROPPED`` when a packet was given the current taps because its preamble was cut short or its estimate could not be held. ``BUFFER_FULL`` when the buffer held off a sample. ``PACKET_DONE`` when a packet's last output has been sent. It is set one ``core_clk`` cycle after the transfer of that output, in the cycle in which ``PACKET_COUNT`` counts the packet. The bit only says that a packet has been counted since you last cleared it, and ``PACKET_COUNT`` gives the number. In revision 0 bit 4 reads 0 and ignores writes.
   * - 0x04
     - ``IRQ_ENABLE``
     - 4:0
     - RW
     - 0
     - One enable for each bit of ``IRQ_STATUS``. In revision 0 bit 4 reads 0 and ignores writes.
   * - 0x05
     - ``PREAMBLE``
     - 3:0 ``PERIODS``
     - RW
     - 8
     - Number of 32-sample periods in the preamble, from 3 to 15. Values below 3 act as 3.
   * - 0x06
     - ``NOISE_GAIN``
     - 23:0
     - RW
     - 0
     - Scale from the estimator's noise sum to the diagonal loading (Numerical format).
   * - 0x07
     - ``LOAD_FLOOR``
     - 3:0
     - RW
     - 10
     - The loading floor is the lag-0 correlation shifted right by this value, so 10 gives 2^-10.
   * - 0x08
     - ``OUT_SHIFT``
     - 5:0
     - RW
     - 0
     - Signed output scale, added to the tap exponent (Numerical format).
   * - 0x09
     - ``CLAMP_COUNT``
     - 15:0
     - RO, write clears
     - 0
     - Pivots clamped since the last clear. Saturates at 65535. A solve's clamps are all counted when its ``TAPS_READY`` is set.
   * - 0x0A
     - ``DROP_COUNT``
     - 15:0
     - RO, write clears
     - 0
     - Packets that were given the current taps. Saturates at 65535.
   * - 0x0B
     - ``PACKET_COUNT``
     - 15:0
     - RO, write clears
     - 0
     - Packets whose last output has been sent. Wraps.
   * - 0x0C
     - ``SOLVE_CYCLES``
     - 15:0
     - RO
     - 0
     - ``core_clk`` cycles of the last solve, from the hand-over of its estimate to its tap write. Saturates.
   * - 0x0D
     - ``TAP_EXPONENT``
     - 7:0
     - RO
     - 0
     - Signed exponent of the last solution written to the shadow set.
   * - 0x20 to 0x3F
     - ``SEQUENCE[n]``
     - 7:0 I, 15:8 Q
     - RW
     - 0
     - Correlation coefficient n of the preamble period, two's complement. The estimator correlates the averaged period with the conjugate of these 32 values.

Revisions
---------

Revision 1 adds an interrupt at the end of every packet, so that you can read the packet counters without polling, and a field that gives the revision. It was first made from release 1.0 by a change of the metal layers alone, as release 1.1, and release 1.2 is a new layout of it.

.. list-table::
   :header-rows: 1

   * - Revision
     - Made as
     - ``STATUS.REVISION``
     - Contents
   * - 0
     - Release 1.0
     - 0
     - Everything on this page except the three fields that revision 1 adds. Their bits read 0 and ignore writes.
   * - 1
     - Release 1.1, a metal-only change of release 1.0, and releases 1.2, 1.3 and 1.4, new layouts
     - 1
     - Revision 0 with ``PACKET_DONE`` (``IRQ_STATUS`` bit 4), its enable (``IRQ_ENABLE`` bit 4) and ``REVISION`` (``STATUS`` bits 19:16).

Nothing else differs at the ports or in the registers, and ``ID`` reads 0x48455131 in both. To tell the revisions apart, read ``STATUS`` and take bits 19:16. These bits read 0 in release 1.0, so the same read works on both. On revision 0 you learn of a finished packet only by polling ``PACKET_COUNT``.

This page describes release 1.4. Releases 1.1 to 1.3 differ from it in one fault of the register port, which release 1.4 mends. When a request held through a core reset is dropped as the core leaves reset, the acknowledge of its execution after the reset can be taken by the next transfer, which is then acknowledged early and may return the value of another register. Releases 1.0 and 1.1 also differ in three faults that release 1.2 mends. In them a core reset can change ``reg_rdata`` while ``reg_ack`` is 0 and clear ``reg_ack`` between ``reg_clk`` edges, a loading that fills the diagonal clamps and counts every pivot although the outputs are right, and a short drop of ``test_mbist_en`` can raise ``test_mbist_done`` on a run that did not finish. Releases 1.2 and 1.3 differ from each other only in their layout. ``STATUS.REVISION`` reads 1 in releases 1.1 to 1.4 alike.

Software that serves both revisions reads ``STATUS.REVISION`` once after ``reg_rst_n`` is released:

* 0 (release 1.0): learn of finished packets by polling ``PACKET_COUNT``. Leave ``IRQ_ENABLE`` bit 4 at 0; writes to it and to ``IRQ_STATUS`` bit 4 have no effect there.
* 1 (releases 1.1 to 1.4): set ``IRQ_ENABLE`` bit 4 to have ``reg_irq`` raised at the end of every packet, and in the handler read ``PACKET_COUNT`` and write 1 to ``IRQ_STATUS`` bit 4 to clear ``PACKET_DONE``.
* 2 to 15: reserved for later revisions, which this page does not describe.

Where requests meet
-------------------

* A register write and a hardware event that sets a bit of ``IRQ_STATUS`` in the same cycle: the bit is set afterwards, whatever was written.
* A clearing write to a counter and an increment in the same cycle: the counter is 1 afterwards.
* A packet counted and a write of 1 to ``IRQ_STATUS`` bit 4 in the same cycle: ``PACKET_DONE`` is set afterwards, as for the other bits. If bit 4 is enabled and was already set, ``reg_irq`` stays 1 without a low pulse.
* A clearing write to ``PACKET_COUNT`` in the cycle in which it counts a packet: ``PACKET_COUNT`` is 1 afterwards, and the same packet sets ``PACKET_DONE``. The write does not change ``IRQ_STATUS``.
* A packet counted while ``PACKET_DONE`` is already set: the bit stays set and ``reg_irq`` shows no new edge. ``PACKET_COUNT`` counts the packet as usual.
* A core reset alone, also in mid-traffic with ``PACKET_DONE`` set: ``PACKET_DONE``, ``IRQ_ENABLE`` bit 4 and ``PACKET_COUNT`` are cleared with the other registers, and ``reg_irq`` falls as for any core reset (Clocks and resets). A packet whose last output had not been sent when the reset came is neither counted nor signalled.
* A register reset alone: ``PACKET_DONE`` and ``IRQ_ENABLE`` bit 4 keep their values, and packets counted during the reset still set ``PACKET_DONE``. ``reg_irq`` is 0 during the reset as for every bit, and shows ``PACKET_DONE`` again after it (Clocks and resets).
* ``PREAMBLE`` and ``OUT_SHIFT`` are captured at each accepted packet start, and a write takes effect from the next packet start.
* ``SEQUENCE``, ``NOISE_GAIN`` and ``LOAD_FLOOR`` are read while a packet's estimate is formed and solved. Change them only while ``STATUS.IDLE`` is 1. A change while a preamble or a solve is in progress gives that packet an unspecified mix of old and new values. Every other packet is unaffected.
* ``CTRL.FLUSH`` and an accepted sample with ``s_axis_tuser`` set in the same cycle: the packet start wins and the flush has no further effect.
* ``CTRL.FLUSH`` while the preamble of the open packet is incomplete: the packet is cut short and is given the current taps.

Packets and taps
----------------

Each accepted packet start enters the packet queue, and each packet gets exactly one tap result, in packet order:

* New taps, when its preamble completed and its estimate was taken by the solver or held for it.
* The current taps, when its preamble was cut short (the packet ended before ``PERIODS`` x 32 samples) or its estimate could not be held because one estimate was already waiting. ``ESTIMATE_DROPPED`` is set and ``DROP_COUNT`` increments.

The equalizer starts a packet when the packet's tap result is known, and for new taps when they are in the shadow set. It then makes the shadow set active. The solver writes a solution to the shadow set only when the shadow set has been taken, so a solution is never lost. While a solution waits for the shadow set, the solver does not start the next solve, and the next estimate waits in the estimator. The current taps are those of the latest earlier packet that got new taps, or zero after a core reset. After reset both tap sets are zero, so a packet that is given the current taps before any solve gives zero outputs.

The solve of a packet starts at its preamble's last sample when the solver is idle, and otherwise when the solve before it has written its taps. The specification bounds the time from the preamble's last sample until the taps are in the shadow set and ``TAPS_READY`` is set at 10,000 ``core_clk`` cycles with eight lanes and 18,000 with three, linearly between, for continuous packets at up to 10 Mbit/s. Eight lanes meet it for back-to-back packets of 1,300 samples. Three lanes, the lane count of this build, meet it only when no packet waits, which at 10 Mbit/s with ``m_axis_tready`` high takes back-to-back packets of at least 2,218 samples. With shorter packets a packet waits for the solve before it and gets its taps later than the bound, the packet after it can be given the current taps, and the buffer can fill and hold off samples.

Test ports (south edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in scan. Opens every clock gate, bypasses both reset synchronizers and holds every macro's ``BIST_EN`` at 0.
   * - ``test_scan_en``
     - in
     - 1 shifts the scan chains.
   * - ``test_scan_in[7:0]``
     - in
     - Scan chain inputs.
   * - ``test_scan_out[7:0]``
     - out
     - Scan chain outputs. Chains never mix the two clock domains. They are stitched in the layout, so the RTL ties these outputs to 0.
   * - ``test_mbist_en``
     - in
     - 1 runs the memory BIST. Synchronized into ``core_clk``.
   * - ``test_mbist_done``
     - out
     - 1 when the BIST run has ended. Held until ``test_mbist_en`` falls.
   * - ``test_mbist_fail``
     - out
     - 1 with ``test_mbist_done`` when any macro miscompared. Held until ``test_mbist_en`` falls.

In functional use ``test_mode``, ``test_scan_en`` and ``test_mbist_en`` are 0. In scan shift ``test_mode`` and ``test_scan_en`` are 1 and both clocks run at 25 MHz.

Memory BIST
~~~~~~~~~~~

Raise ``test_mbist_en`` with ``core_clk`` running at 155 MHz. The block holds its functional logic in reset, waits one idle cycle, raises every macro's ``BIST_EN`` from a register, and runs March C- on the eight matrix banks together and then on the eight buffer banks together. ``test_mbist_done`` rises within 8,000 cycles. Dropping ``test_mbist_en`` lowers ``BIST_EN``, waits one idle cycle and clears ``test_mbist_done`` and ``test_mbist_fail``. The functional logic stays in reset after BIST until the next ``core_rst_n`` pulse, because the buffer and matrix contents are lost. While ``test_mode`` is 1, ``test_mbist_en`` has no effect. Keep ``core_rst_n`` high from the raise of ``test_mbist_en`` until ``test_mbist_done``.

A drop of ``test_mbist_en`` that lasts at least two ``core_clk`` cycles always ends a run. A shorter drop ends it if a ``core_clk`` edge samples it, and is otherwise not seen. A run that a drop ended never raises ``test_mbist_done``. If the enable is high again, ``BIST_EN`` falls for the idle cycle and a whole new run starts. ``test_mbist_done`` can still rise in the three ``core_clk`` cycles after the enable falls, when the run ends in those cycles.

The functional logic, the core's side of the register port included, is in reset from just after the second ``core_clk`` edge after the edge at which the synchronizer first samples ``test_mbist_en`` high. A register transfer that the core executed before then is acknowledged, with its read data, if a ``reg_clk`` edge comes between its execution and then. ``reg_ack`` rises on the second ``reg_clk`` edge after the first such edge, as in normal use, and falls on the third ``reg_clk`` edge after the functional logic entered reset, as at a core reset. Any other transfer in flight waits as a request held through a core reset does, and is executed after the ``core_rst_n`` pulse that follows BIST.
