Harbor-EQ plan
==============

Harbor-EQ is the preamble-assisted MMSE equalizer of an SOQPSK-TG flight-test telemetry receiver. It takes complex samples from frame sync at two samples per bit, estimates the channel from each packet's periodic preamble, solves for 60 equalizer taps, and filters the buffered packet with those taps. The chip places two copies, one per diversity channel, so the block is hardened once in IHP SG13G2 as the level ``harbor_eq`` and handed to chip integration with its GDS, LEF, Liberty and netlist.

This page is the specification. The ports and registers are in the interface page, and the review findings in the design review page.

Data flow
---------

Samples enter on the west edge and are written to the packet buffer, two samples a word. The estimator watches the same stream. At the preamble's last sample it correlates the averaged period with the programmed sequence and hands a 32-tap channel estimate and a noise sum to the solver. The solver builds the noise-loaded 60x60 correlation matrix in its eight banks, factors it in place, substitutes forward and back, and writes the taps into the equalizer's shadow tap set. The equalizer reads the packet from the buffer, makes the shadow set active at the packet's first output, and sends one equalized sample per bit out of the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``eq_ingress``
     - AXI4-Stream slave, packs two samples a word, opens and closes packets, discards samples after reset until a packet start
   * - Packet buffer
     - ``eq_buffer``
     - eight 256x48 single-port banks as one 2,048-word ring, write and read arbitration, read registers
   * - Estimator
     - ``eq_estimator``
     - preamble averaging, correlation with the programmed sequence, noise sum, one held result
   * - Solver
     - ``eq_solver``
     - matrix build, Cholesky, forward and back substitution, tap normalization, sequencing
   * - Solver lanes
     - ``eq_solver_lane``
     - complex multiply in 16-bit mantissas, subtract and round, one-cycle accumulator
   * - Crossbar
     - ``eq_solver_crossbar``
     - bank-to-lane and lane-to-bank switch within each lane channel, pipelined
   * - Reciprocal square root
     - ``eq_rsqrt``
     - table, two Newton steps and an exact correction, pipelined
   * - Equalizer
     - ``eq_fir``
     - time-shared 60-tap complex FIR, double-buffered taps, output skid buffer
   * - Sequencer
     - ``eq_sequencer``
     - packet queue, tap results in packet order, status and counters
   * - Registers
     - ``eq_regs``, ``eq_reg_port``
     - register file on ``core_clk``, request and acknowledge crossing from ``reg_clk``
   * - Memory BIST
     - ``eq_mbist``, ``eq_mbist_collar``
     - March C- controller, one collar for each macro

SRAMs, clock gates, synchronizers and reset synchronizers are instantiated only through the wrappers ``eq_sram_1p``, ``eq_sram_2p``, ``eq_clock_gate``, ``eq_sync`` and ``eq_reset_sync``. Every SRAM read is registered in its wrapper before any logic.

Packets
-------

A packet starts at a sample with ``s_axis_tuser`` set and ends at the next packet start or at ``CTRL.FLUSH``. Its first sample always starts a new buffer word. When a packet has an odd number of samples, the second half of its last word is a zero sample. A packet of L samples therefore holds W = ceil(L / 2) words.

The preamble is the first P x 32 samples of the packet, where P is ``PREAMBLE.PERIODS`` (8 by default, 3 to 15). The first period is treated as the cyclic prefix of the channel, so the estimate uses periods 1 to P - 1. A packet that ends before its preamble is complete is cut short and is given the current taps.

The equalizer treats every sample outside the packet as zero, so no sample of one packet enters the filter window of another, and all of a packet's outputs use that packet's taps. Output k of a packet (k = 0 to W - 1) is centred on sample 2k and uses samples 2k - 13 to 2k + 46, so the decision delay is D = 46 samples. The last 23 outputs of a packet need samples beyond its end, which are zero, so the equalizer can finish a packet only after it has ended.

The packet queue holds eight packets: the one being received, the ones waiting in the buffer and the one being equalized. Each entry holds the packet's word count once it has ended, and its tap result once it is known (new taps or current taps). A ninth packet start is held off with ``s_axis_tready`` until the equalizer finishes a packet.

Numerical format
----------------

Every step below is exact integer arithmetic followed by one rounding, so the result does not depend on the order of the sums, the lane count or the schedule. The reference model computes the same integers, and the testbench compares every output bit-exactly.

The notation is:

* ``rs(x, s)`` rounds to nearest with ties towards plus infinity: ``floor((x + 2^(s-1)) / 2^s)`` for s > 0, x for s = 0, and ``x * 2^-s`` for s < 0. It applies to the real and imaginary parts separately.
* ``sat16(x)`` limits each part to -32768 to 32767, and ``sat24(x)`` to -2^23 to 2^23 - 1.
* ``bitlen(m)`` is the number of bits of a non-negative integer (0 for 0).
* ``conj`` is the complex conjugate, and ``abs2(x)`` is ``re^2 + im^2``.

Estimator
~~~~~~~~~

Let x[n] be the packet's 12-bit samples and q[n] the 32 programmed coefficients (8 bits each part).

* Period sum: y[k] = sum over p = 1 to P - 1 of x[32p + k], for k = 0 to 31.
* Channel estimate: h[l] = sum over n = 0 to 31 of conj(q[n]) * y[(n + l) mod 32], for l = 0 to 31.
* Estimate exponent: m is the largest absolute value of a real or imaginary part over all h[l], and e_h = max(0, bitlen(m) - 14).
* Normalized estimate: g[l] = rs(h[l], e_h), which lies within +-2^14.
* Noise sum: v = sum over p = 2 to P - 1 and k = 0 to 31 of abs2(x[32p + k] - x[32(p - 1) + k]).

The estimator hands g, e_h and v to the solver. It forms one estimate at a time, so a packet whose second period (samples 32 to 63, the first that is summed) begins while the previous packet's correlation is still running is given the current taps. That happens only for packets far below the minimum length. With q matched to the preamble period, the correlation is the least-squares estimate of a 32-tap channel, up to a known gain.

Matrix build
~~~~~~~~~~~~

* Correlation lags: r[m] = sum over l = 0 to 31 - m of g[l + m] * conj(g[l]), for m = 0 to 31. r[0] is real.
* Noise loading: a_n = min(2^40 - 1, floor(v * NOISE_GAIN / 2^(2 e_h))).
* Floor loading: a_f = floor(r[0] / 2^LOAD_FLOOR).
* Loading: a = max(a_n, a_f).
* Matrix exponent: d = r[0] + a, and e = max(0, bitlen(d) - 15).
* Matrix: A[i][j] = sat16(rs(r[i - j], e)) for 59 >= i > j >= 0, and A[i][i] = sat16(rs(d, e)) with a zero imaginary part.
* Loading in mantissa units: a_m = min(32767, max(1, rs(a, e))). The upper limit matters only when the loading is nearly the whole diagonal, which then saturates at 32,767.
* Right-hand side: b[i] = conj(g[46 - i]) for 15 <= i <= 46, and 0 otherwise.

Only the lower triangle (i >= j) is stored.

Cholesky
~~~~~~~~

For each column j from 0 to 59, in order:

1. Pivot: p = re A[j][j]. When p < a_m, p becomes a_m, and the clamp is counted (``PIVOT_CLAMPED``, ``CLAMP_COUNT``).
2. Normalize: k_j is the smallest k >= 0 with p * 4^k >= 2^13, and p_n = p * 4^k, so 2^13 <= p_n < 2^15.
3. Reciprocal square root: u_j is the largest integer with u_j^2 * p_n <= 2^44. It lies from 23,170 to 46,340 and is kept as an unsigned 16-bit value, so 1 / sqrt(p) = u_j * 2^(k_j - 22).
4. Column: L[i][j] = sat16(rs(A[i][j] * u_j, 15 - k_j)) for i > j. L holds the factor scaled by 2^7.
5. Diagonal word: A[j][j] is replaced by u_j in the real part and k_j in the imaginary part.
6. Update: for every i >= m > j, A[i][m] = sat16(A[i][m] - rs(L[i][j] * conj(L[m][j]), 14)). On the diagonal (i = m) the product is abs2(L[i][j]).

Each element therefore receives its updates in increasing j, whatever the schedule. The clamp to the loading keeps every pivot at least as large as the loading that was added, so one rounding error cannot remove a whole pivot.

Substitution and taps
~~~~~~~~~~~~~~~~~~~~~

The solution is kept with FY = 6 fraction bits in the forward pass and FW = 10 in the backward pass.

* Forward, for i = 0 to 59: t = b[i] * 2^(7 + FY) - sum over j < i of L[i][j] * y[j], and y[i] = sat24(rs(t * u_i, 29 - k_i)).
* Backward, for i = 59 down to 0: s = y[i] * 2^(7 + FW - FY) - sum over j > i of conj(L[j][i]) * w[j], and w[i] = sat24(rs(s * u_i, 29 - k_i)).
* Tap exponent: m is the largest absolute value of a real or imaginary part over all w[i], e_w = max(0, bitlen(m) - 14), and the taps are c[i] = rs(w[i], e_w).
* The tap set is written with the exponent T = e_w - e - e_h (signed, 8 bits).

Equalizer
~~~~~~~~~

Output k of a packet is

  z = sum over i = 0 to 59 of c[i] * x[2k + 46 - i], with x taken as zero outside the packet,

  out = sat16(rs(z, -(T + OUT_SHIFT))),

where ``OUT_SHIFT`` is the register value captured at the packet's start. A positive T + OUT_SHIFT is a left shift.

Accuracy
~~~~~~~~

The reference model also solves the same normal equations in double precision, from the same estimate, with no rounding. For every test case in the testbench's vectors, the mean squared error of the fixed-point outputs against the transmitted symbols, after the best complex gain, must be no more than 0.5 dB above that of the double-precision solution. It may be lower, because rounding can set taps that only fit estimation noise to zero. The high-SNR case (40 dB, two rays) must also solve without a clamped pivot.

Lane count and schedule
-----------------------

``SOLVER_LANES`` sets the solver's lane count, from 3 to 8, and is reported in ``STATUS.SOLVER_LANES``. It is set from the cell count of the first synthesis. Lanes beyond eight are never used, because the factorization is limited by the eight banks' ports. The first synthesis gave 231,000 cells at eight lanes, 175,000 at five and 148,000 at three, so ``SOLVER_LANES`` is 3. At three lanes the workload solves in 17,280 cycles, against the 18,000 allowed. The planned 110,000 cells are not reached at any accepted lane count, because each lane synthesizes to about 11,000 to 17,000 cells and the reciprocal square root to about 13,000, against the planned 6,500 and 2,000. The synthesis notes give the count by unit.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
     - Cycles at 8 lanes
   * - Correlation (estimator, two complex MACs)
     - 32 x 32 complex MACs
     - 512
   * - Correlation lags
     - 528 complex MACs on the lanes
     - 70
   * - Matrix write
     - 1,830 lower-triangle words over 8 write ports
     - 256
   * - Cholesky, right-looking, in place
     - 35,990 read-modify-writes, limited by bank 3 (5,312 reads), plus column scaling and the pipeline tail
     - 6,000
   * - Forward and back substitution
     - 3,540 complex MACs, chained by the pipeline latency
     - 1,500
   * - Tap normalization and write
     - 60 taps
     - 120
   * - Total
     -
     - about 8,500

The taps must be ready within 18,000 - 1,600 x (lanes - 3) cycles of the preamble's last sample, which is 10,000 at eight lanes. Samples arrive every 7.75 cycles at 10 Mbit/s, so the minimum packet length that keeps the bound is the bound divided by 7.75. That is 1,300 samples at eight lanes and 2,330 at three. With shorter packets an estimate waits for the solver or is dropped.

The buffer holds 4,096 samples, which is 31,700 cycles of arrivals, so the solve has about 29,000 cycles before the buffer fills. The equalizer produces one output every 10 cycles, which is 1.55 times the arrival rate.

Matrix banks
------------

Row i of the lower triangle lives in bank i mod 8, with the rows of a bank packed in increasing order and each row's elements at consecutive addresses from column 0. Bank 3 holds rows 3, 11, ..., 59 and is exactly full at 256 words. Each bank is a two-port 256x32 macro with the real part in bits 15:0 and the imaginary part in bits 31:16. Port A reads and port B writes. The macro has no collision handling, so the solver never reads an address in the cycle that writes it.

Peak power
----------

Peak power occurs with short packets, when the equalizer drains one packet while the next is being factored. The power workload sends back-to-back packets of 1,300 samples at 10 Mbit/s and prints the interval in which a factorization runs while the equalizer drains, which must be at least 2,000 cycles.

Unit interfaces
---------------

Every unit runs on ``core_clk`` unless stated. ``rst_n`` is the functional reset: low while ``core_rst_n`` is low (after its synchronizer), and while BIST holds the logic. Buses of complex values carry the real part in the low half. A pulse is high for one cycle. Flattened arrays put element n at ``[n*W +: W]``.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Behaviour
   * - ``eq_clock_gate``
     - ``clk``, ``enable``, ``test_mode``, ``gated_clk``
     - The kit's ``sg13g2_slgcp_1`` with ``GATE`` = ``enable`` and ``SCE`` = ``test_mode``. ``enable`` is sampled while ``clk`` is low, so an enable computed in cycle c passes the edge at the end of cycle c.
   * - ``eq_sync`` (``WIDTH``, ``RESET_VALUE``)
     - ``clk``, ``rst_n``, ``d``, ``q``
     - Two flops on each bit, asynchronous reset to ``RESET_VALUE``.
   * - ``eq_reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``rst_out_n``
     - Two flops, cleared asynchronously by ``rst_in_n``, released on the second edge. ``rst_out_n`` is ``rst_in_n`` itself while ``test_mode`` is 1.
   * - ``eq_sram_1p``
     - ``clk``, ``test_mode``, ``enable``, ``write``, ``addr[7:0]``, ``wdata[47:0]``, ``rdata[47:0]``, BIST bus, ``bist_fail``
     - One ``RM_IHPSG13_1P_256x48_c2_bm_bist`` with its clock gate, read register and BIST collar. An access presented in cycle c is taken at the edge ending cycle c. Read data is in the read register, and on ``rdata``, in cycle c + 2, and stays there until the next read.
   * - ``eq_sram_2p``
     - ``clk``, ``test_mode``, ``read``, ``read_addr[7:0]``, ``rdata[31:0]``, ``write``, ``write_addr[7:0]``, ``wdata[31:0]``, BIST bus, ``bist_fail``
     - One ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Port A reads and port B writes, with the same timing as ``eq_sram_1p``. The caller never reads and writes one address in one cycle.

Both SRAM wrappers tie ``A_DLY`` and ``B_DLY`` to 1 and every bit of the bit masks to 1. The BIST bus is ``bist_enable`` (drives the macro's ``BIST_EN`` pins), ``bist_write``, ``bist_read``, ``bist_addr[7:0]``, ``bist_pattern`` (every data bit of a BIST write), ``bist_check`` and ``bist_expect``. In the 2P wrapper BIST writes use port B and BIST reads port A. The collar compares the read register with ``bist_expect`` on every bit in each cycle in which ``bist_check`` is 1, which the controller raises two cycles after the read, and keeps ``bist_fail`` set until ``bist_enable`` falls.

Stream units
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Rule
   * - ``eq_ingress``
     - ``eq_buffer``
     - ``word_valid``, ``word[47:0]``, ``word_ready``
     - One buffer word, first sample in bits 23:0.
   * - ``eq_ingress``
     - ``eq_sequencer``
     - ``packet_open``, ``packet_close``, ``packet_words[11:0]``
     - ``packet_open`` pulses when a packet's first sample is accepted. ``packet_close`` pulses once the packet's last word has been written to the buffer and before any word of the next packet is, with the packet's word count.
   * - ``eq_sequencer``
     - ``eq_ingress``
     - ``queue_full``
     - A sample with ``s_axis_tuser`` set is held off while it is 1.
   * - ``eq_regs``
     - ``eq_ingress``
     - ``flush``
     - A pulse from ``CTRL.FLUSH``.
   * - ``eq_ingress``
     - ``eq_estimator``
     - ``sample_valid``, ``sample[23:0]``, ``sample_first``, ``packet_close``
     - Every accepted sample that is not discarded, with ``sample_first`` on a packet's first sample.
   * - ``eq_estimator``
     - ``eq_sequencer``
     - ``result_valid``, ``result_new``
     - One pulse for each packet, in packet order. ``result_new`` is 1 when the packet's estimate was taken or held, and 0 when the packet was cut short or its estimate was dropped.
   * - ``eq_estimator``
     - ``eq_solver``
     - ``estimate_ready``, ``estimate_g[1023:0]``, ``estimate_exponent[4:0]``, ``estimate_noise[35:0]``, ``estimate_take``
     - The held estimate (g, e_h and v) stays valid while ``estimate_ready`` is 1. The solver pulses ``estimate_take`` when it has copied it, and the estimator is free again in the next cycle.
   * - ``eq_buffer``
     - ``eq_fir``
     - ``read_valid``, ``read_word[47:0]``, ``read_ready``
     - The oldest unread word. A word is taken in a cycle in which ``read_valid`` and ``read_ready`` are both 1. A written word becomes readable two or more cycles after its write.
   * - ``eq_sequencer``
     - ``eq_fir``
     - ``head_valid``, ``head_closed``, ``head_words[11:0]``, ``head_known``, ``head_new``, ``head_out_shift[5:0]``, ``head_done``
     - The oldest packet in the queue. The equalizer reads words of an open packet only while ``head_closed`` is 0, and pulses ``head_done`` when the packet's last output has been transferred. The sequencer shows a close in the cycle after ``packet_close``.
   * - ``eq_solver``
     - ``eq_fir``
     - ``tap_write``, ``tap_index[5:0]``, ``tap_data[31:0]``, ``tap_commit``, ``tap_exponent[7:0]``
     - The solver writes the 60 taps of a solution into the shadow set and then pulses ``tap_commit`` with the exponent T. It starts only while ``shadow_full`` is 0.
   * - ``eq_fir``
     - ``eq_solver``
     - ``shadow_full``
     - Set by ``tap_commit``, cleared when the equalizer makes the shadow set active.

Control units
~~~~~~~~~~~~~

``eq_regs`` holds the register file on ``core_clk``. It takes one access at a time from ``eq_reg_port`` as ``access``, ``access_write``, ``access_addr[7:0]``, ``access_wdata[31:0]``, and returns ``access_rdata[31:0]`` in the same cycle. It drives the configuration (``cfg_periods``, ``cfg_sequence[511:0]``, ``cfg_noise_gain``, ``cfg_load_floor``, ``cfg_out_shift``, ``flush``) and ``irq``, and takes the status bits and the event pulses (``taps_ready``, ``pivot_clamped``, ``estimate_dropped``, ``buffer_held_off``, ``packet_done``) with ``solve_cycles`` and ``tap_exponent``.

``eq_reg_port`` holds the crossing. On the ``reg_clk`` side ``reg_req`` is registered, and on the edge at which the registered request rises, ``reg_we``, ``reg_addr`` and ``reg_wdata`` are loaded into ``reg_clk`` flops without reset, which hold them to the end of the transfer. The registered request passes a two-flop synchronizer into ``core_clk``. The core executes the transfer from the held flops in the cycle in which it first sees the synchronized request, and loads the read data into ``core_clk`` flops without reset. The acknowledge passes a two-flop synchronizer into ``reg_clk``, and the read data is captured into ``reg_clk`` flops without reset on the edge at which it is seen. Each domain's reset reaches the other side through a two-flop synchronizer, on assertion as well as release, and clears that side's handshake flops synchronously. A transfer is therefore executed whole or not at all, and never from data that a reset changed.

``eq_mbist`` synchronizes ``test_mbist_en``, holds the functional logic in reset from BIST entry to the next ``core_rst_n`` pulse, drives one BIST bus for the matrix banks and one for the buffer banks, and collects the sixteen ``bist_fail`` flags into ``test_mbist_done`` and ``test_mbist_fail``.

Floorplan
---------

The core holds 16 macros and the standard cells at 66% utilization, on a 1.5:1 rectangle. Utilization is the area of every standard cell other than fill and decap, over the core area less the macro area. Spare cells, clock buffers, port buffers and hold delay cells count as cells, and the figure is taken from the final database. The macro sizes below are those of the kit's LEF.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm2)
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 8
     - 0.567
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 8
     - 0.770

``scripts/floorplan.py`` lays out the core of the Outline section below, 2,897.28 x 1,931.58 um, in a die of 2,917.44 x 1,954.26 um, with a margin of 10.08 um in x and 11.34 um in y. Sized from the synthesized netlist alone (2.156 mm2 of cells and 0.357 mm2 more for the scan flops at 66%), the core would be 2,778.24 x 1,852.20 um. The first full pass ran on that trial core, where routing took utilization to 73.6%.

Macros
~~~~~~

Both macros block Metal1 to Metal4 and have every signal pin on one long edge, on Metal2. In R0 that edge faces south. Their supply pins are upright Metal4 stripes across the whole width, and the horizontal Metal5 straps of the grid reach them where they cross. Every macro is therefore placed in R0 or MX. A macro turned by 90 degrees would have its supply pins parallel to the straps, and MY or R180 would reverse the bit order along the edge. With R0 and MX only, the two macros of a face-to-face pair have their pins at the same x positions.

No macro edge may lie under a Metal5 strap. A strap across an edge gets one via array from the macro's grid and one from the core's, which touch and break the Via4 cut spacing. The floorplan moves a macro by whole rows until both its edges stand at least 0.25 um clear of every strap.

The buffer banks form a column of four face-to-face pairs along the west edge, from the top of the core down. In each pair the lower bank is in MX and the upper one in R0, so both face the 80 um channel between them. Each channel is fenced for the read registers, collars and clock gates of its two banks and the repair cells beside them, so that the buffer's queue and read multiplexer stand outside it. The fences are lifted after placement.

The matrix banks form two columns of four rows. Row 1 (north) is in R0 and row 2 in MX, so both face the north lane channel, and rows 3 (R0) and 4 (MX) face the south one. Banks 0 to 3 stand in rows 1 and 2 and banks 4 to 7 in rows 3 and 4. Rows 2 and 3 face away from each other, about 10 um apart. They must not abut, because the two macros' layouts then break the Metal2 and N-well spacing rules where they touch.

Zones
~~~~~

A row of macros is a wall to north-south wiring, which can pass only where no macro stands. The zones follow the data flow from west to east.

.. list-table::
   :header-rows: 1

   * - Zone
     - Extent in the core (um)
     - Contents
   * - Buffer column
     - x 0 to 596, y 616 to 1,926
     - buffer banks and their four channels
   * - South-west
     - x 0 to 596, below the column
     - ingress and estimator
   * - West street
     - x 596 to 717, 120 um wide
     - north-south wiring to the buffer channels, the buffer queue and read multiplexer
   * - Bank block
     - x 717 to 2,243
     - the matrix banks, the two lane channels (about 630 um tall) with the lanes and the crossbar, and a 120 um gap between the bank columns
   * - South strip
     - below the bank block, about 100 um
     - register port, register file, sequencer, BIST controller, clock entry and reset synchronizers
   * - East zone
     - x 2,247 to 2,897
     - equalizer with its tap sets and output stage

The street and the gap were first 40 and 60 um wide. On the clock-tree database the global router then found over 4,800 gcell edges over their derated capacity, with the worst at the buffer channel mouths, in the street beside the middle bank rows and in the gap, where more than 160 signals cross between the lane channels against the 40 that the review assumed. At 120 um both route with free tracks on every edge.

Outline
~~~~~~~

The outline is set from the routed standard-cell area of the first full pass (build of commit ``daaa68b``), which is 2.805 mm2 in 153,157 cells, counted without fill and decap. At 66% those cells need 4.250 mm2 of free core, so with the macros the core is 5.587 mm2. At 1.5:1 that is 2,894.8 x 1,929.9 um, which rounds up to 511 rows of 3.78 um and 6,036 sites of 0.48 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core
     - 2,897.28 x 1,931.58 um
   * - Die, with the margins
     - 2,917.44 x 1,954.26 um
   * - Die area
     - 5,701,436 um2
   * - Utilization, with the first pass's routed cells
     - 65.9%

This is the goal on ``die_area_um2`` from RTL freeze on, and the layout uses it from the second full pass on. The first full pass ran on the smaller trial core above, where the routed cells fill 73.6% of the free core.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``5263b47``. From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. One such change has been made. The reset synchronizers' scan bypass is the kit's multiplexer cell, which synthesis keeps as written, because the first whole sign-off run failed the ``core_rst_n`` crossing and the ``core_rst_n`` to ``s_axis_tready`` budget where synthesis had built the bypass with a consensus term.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Place
   * - West
     - ``s_axis_``
     - 27
     - Metal3, beside the ingress, above the buffer column
   * - East
     - ``m_axis_``
     - 35
     - Metal3, beside the output stage
   * - South
     - ``reg_`` (76), ``test_`` (21), clocks and resets (4)
     - 101
     - Metal2, centred on the gap between the bank columns

The flow places the pins on their layer's tracks at a 4.8 um pitch, so the south pins span about 485 um.

Clocks, resets and modes
------------------------

``core_clk`` clocks everything but the ``reg_clk`` side of the register port, which holds the register reset synchronizer, the synchronizers of the acknowledge and ``irq``, the copy of the core reset and the read-data capture flops. The two clocks are asynchronous, so every path between them is a crossing with a bound (Control units).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist_en``
     - ``core_clk``
     - ``reg_clk``
   * - ``func``
     - 0
     - 0
     - 0
     - 6.45 ns
     - 50 ns
   * - ``scan_shift``
     - 1
     - 1
     - no effect
     - 40 ns
     - 40 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - 6.45 ns
     - 50 ns

The constraints of each mode set these inputs by case analysis.

Resets
~~~~~~

Each reset port enters an ``eq_reset_sync`` on its own clock, which asserts at once and releases on the second edge. The functional reset ``rst_n`` is the synchronized core reset, and it is also held low from BIST entry to the next core reset. A copy of each reset in the other clock clears that side's handshake synchronizer (Control units). The minimum reset length is given in the interface page. While ``test_mode`` is 1 every reset synchronizer passes its port straight through, so the tester controls the reset of every flop. It holds both resets high while shifting.

Clock gates
~~~~~~~~~~~

Every clock gate is an ``eq_clock_gate``, one at each solver lane, the estimator, each tap set and each SRAM. ``test_mode`` drives the gate's scan enable, so every gate is open while shifting. An enable computed in a cycle must meet the gate's setup at the edge that ends that cycle.

Early macro clock
~~~~~~~~~~~~~~~~~

The clock tree gives every macro clock pin (``A_CLK``, ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK``) an insertion delay about 0.8 ns shorter than the registers' at the slow corner. At the fast corner the difference is about 0.35 ns, because cell delays there are about 0.44 times as long. The SRAM wrappers' clock gates sit at the head of that branch, so their clock is earlier still. The reasons and the cost are in the timing budget.

Scan and BIST
~~~~~~~~~~~~~

Full scan uses mux-D flops in eight chains, each holding flops of one clock only, stitched after placement. The macros are in no chain. In ``scan_shift`` both clocks run at 25 MHz. In ``mbist`` the controller runs on ``core_clk`` at 155 MHz and owns the BIST port of every macro, in the order and steps that the interface page gives.

Timing budget
-------------

The figures are for the slow corner with 5% derates, early and late, and with 0.2 ns of setup and 0.05 ns of hold uncertainty, unless a row says otherwise. Macro figures are the kit's Liberty tables at a clock slew of 0.19 ns, and the launching and capturing registers are ``sg13g2_sdfrbpq_1`` (clock to Q about 0.34 ns, setup about 0.33 ns).

.. list-table::
   :header-rows: 1

   * - Path
     - Figures
     - Budget
   * - SRAM read to its read register
     - Clock to ``DOUT`` 5.26 to 5.40 ns with a sharp clock over loads of 0.8 to 64 fF, 5.33 to 5.35 ns at 0.19 ns slew and 5 to 10 fF, so 5.60 to 5.62 ns derated
     - 6.45 - 0.2 - 0.33 = 5.92 ns, so 0.30 ns of slack at equal clock arrival and the register sits within 30 um of its pin. About 1.0 ns with the early macro clock.
   * - SRAM inputs, hold
     - Hold 1.11 ns on the 256x48 ``DIN`` and ``BM``, 1.07 ns on the 256x32 ones, 1.00 ns on ``ADDR``. At fast 0.43, 0.41 and 0.42 ns.
     - At equal clock arrival the inputs miss by 1.11 + 0.05 - 0.95 x 0.34 = 0.84 ns, and by 0.43 + 0.05 - 0.95 x 0.13 = 0.36 ns at fast. The early macro clock takes all but about 0.15 ns of that at slow, once the derates of its two branches are counted. Delay cells cover the rest, about one for each of the 1,800 macro inputs that have a hold check, within the 3,000 of the cell budget.
   * - SRAM inputs, setup
     - Setup is negative on ``DIN``, ``BM`` and ``ADDR`` (-0.6 ns or less), and up to 0.45 ns on ``MEN`` and ``WEN``
     - 6.45 - 0.8 - 0.2 - 0.45 = 5.0 ns from the register to a control pin, so the early clock costs these paths little.
   * - SRAM clock gate enable
     - The gate's clock is up to 0.3 ns ahead of the macro pin, and its enable setup is up to 0.25 ns
     - About 6.45 - 0.2 - 0.8 - 0.3 - 0.25 = 4.9 ns.
   * - Crossbar stage, register to register, up to 1.2 mm
     - Clock to Q 0.40 ns with its load, setup 0.33 ns
     - 6.45 - 0.2 - 0.40 - 0.33 = 5.5 ns of wire and logic after derating.
   * - Lane accumulator loop
     - 
     - One cycle.
   * - Sample stream inputs (``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``), 2.6 ns outside
     - Counted from the mean clock arrival at the registers
     - 6.45 - 2.6 - 0.2 = 3.65 ns to the first register, its setup included.
   * - Sample stream output (``s_axis_tready``), 2.6 ns outside
     - Formed by gates from registers and from ``s_axis_tuser``, not taken from a last register
     - 6.45 - 2.6 - 0.2 = 3.65 ns from a register's clock pin, and 6.45 - 2.6 - 2.6 - 0.2 = 1.05 ns through the block from ``s_axis_tuser``.
   * - Equalized stream outputs (``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tvalid``), 2.9 ns outside
     - Counted from the mean clock arrival at the registers
     - 6.45 - 2.9 - 0.2 = 3.35 ns from the last register's clock pin.
   * - Equalized stream input (``m_axis_tready``), 2.9 ns outside
     - Counted from the mean clock arrival at the registers
     - 6.45 - 2.9 - 0.2 = 3.35 ns to the first register, its setup included.
   * - Register port outputs, 22 ns outside
     - ``reg_ack``, ``reg_rdata`` and ``reg_irq`` leave ``reg_clk`` flops
     - 50 - 22 - 0.2 = 27.8 ns.
   * - Register port inputs, 22 ns outside
     - ``reg_req`` is registered on ``reg_clk``, and ``reg_we``, ``reg_addr`` and ``reg_wdata`` are held in ``reg_clk`` flops
     - 50 - 22 - 0.2 = 27.8 ns to those flops, their setup included, and a hold check against 0 ns outside. From those flops into ``core_clk`` flops is a crossing, bounded to 6.45 ns with no hold check, because the core takes the held values only after the request has passed its synchronizer.
   * - Read data, acknowledge and ``irq`` into ``reg_clk``
     - The read data is held in ``core_clk`` flops before the acknowledge rises
     - A crossing, bounded to 6.45 ns with no hold check.

Clocking the macros early helps both SRAM checks at once. The read path gains the whole advance, and the input hold needs only what is left after it. The advance is sized to the input hold at slow. More would buy nothing, because the read path already has slack, and the control inputs and clock gates keep about 5 ns. The read registers sit at the bank edge, so the read path has no wire to spend, and the hold delay cells go into the bank-edge channels.

Power and IR drop
-----------------

The grid has Metal1 rails, horizontal Metal5 straps and upright TopMetal1 straps. TopMetal2 belongs to the chip. The chip's TopMetal2 straps cross the block at one quarter and three quarters of its height (y 488.56 and 1,465.69 um in die coordinates) and drop onto the block's TopMetal1 at three points each, spread at about one sixth, one half and five sixths of the width. Each rail is therefore fed at exactly six taps, with the VDD and VSS taps of each point side by side. The Metal5 straps cross every macro to reach its Metal4 supply pins and spread current east and west between the TopMetal1 straps. Each macro has two stacks of VDD pins, ``VDD!`` in the 38.8 um (256x48) or 47.0 um (256x32) nearest its signal edge and ``VDDARRAY!`` beyond, while ``VSS!`` runs its whole height. At least one Metal5 strap of each rail must therefore cross each stack.

The requirement allows 2% of 1.08 V, 21.6 mV, per rail at 1.25 times peak power, from the chip's supply to the cells. The drops of the chip's grid and of the block add, so the budget is shared.

.. list-table::
   :header-rows: 1

   * - Share
     - At 1.25 times peak
     - At peak
   * - Block, from its six taps to the cells
     - 1.25%, 13.5 mV
     - 1.0%, 10.8 mV
   * - Chip's grid, from its supply to the taps
     - 0.75%, 8.1 mV
     - 0.6%, 6.5 mV

Static drop scales with current, so the block's limit is 1.0% (10.8 mV) at the workload's peak.

Peak power is back-to-back packets with a factorization running while the equalizer drains. The first estimate is 195 to 215 mW at the slow corner, most of it in the matrix banks and the clock. The kit's Liberty gives the banks 22.0 pJ a read and 28.0 pJ a write, so with every bank reading and writing in every cycle at 155 MHz, which is the most they can do, the eight banks draw about 62 mW.

.. list-table::
   :header-rows: 1

   * - Current
     - At peak
     - At 1.25 times peak
   * - Per rail (P / 1.08 V)
     - 181 to 199 mA
     - 226 to 249 mA
   * - Per tap (six per rail)
     - 30 to 33 mA
     - 38 to 42 mA
   * - Per TopMetal2 strap (three taps)
     - 90 to 100 mA
     - 113 to 124 mA

A sheet model of the grid, with Metal5 at 20% per rail (0.52 ohm per square) and TopMetal1 at 10% per rail (0.21 ohm per square) fed at six taps of 7.5 x 20 um, gives 9.8 mV at 249 mA when the cells draw evenly and 11.0 mV when the center zone draws three times the density of the rest. Both lie within 13.5 mV. In that second case the two middle taps carry about 58 mA each at 1.25 times peak. The model leaves out the Metal1 rails and the via stacks. Metal5 keeps about 20% per rail over the standard cells, because it is also the only signal layer over the macros, and TopMetal1 can take more where the drop needs it. The integration notes give chip integration its share and the current per tap.
