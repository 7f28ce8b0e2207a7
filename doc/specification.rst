Colymbus-IQC engine specification
=================================

Design
------

The engine ``iqc_engine`` fits the frequency-dependent IQ image correction of the four receive chains of a wideband
cellular transceiver. The transmit side sends tones that are looped back into one receiver. Sliding-DFT lanes measure
each tone and its mirror bin, the fit unit turns the measurements into 16 real filter taps for every chain and gain
state, and the taps are written over the coefficient link into the compensator of the receive front end. The loop
sequencer repeats measure, fit and write until the residual image is below a programmed level or an iteration limit
is reached.

The block also carries the transmit path's 256-bit sample bus from its north neighbour to the DAC interface on its
south edge through exactly one register stage. It is one flat block on IHP SG13G2 at 122.88 MHz, with 13 SRAM macros.
Ports, link formats, registers and the outcome of every collision are given in the interface specification.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - core clock
     - ``clk``
     - 8.138 ns (122.88 MHz)
     - all datapath logic, the pass-through stage and all 13 SRAMs
   * - register clock
     - ``reg_clk``
     - 20 ns (50 MHz)
     - register-domain side of the register port, asynchronous to ``clk``
   * - scan shift
     - ``clk`` and ``reg_clk``
     - 40 ns (25 MHz)
     - both ports carry the same tester clock in phase

There are two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1. Setup
uncertainty is 0.25 ns and hold uncertainty 50 ps in both modes. Timing is signed off at the slow corner (1.08 V,
125 C) with maximum RC and at the fast corner with minimum RC, with 5% OCV, for setup and hold in both modes.

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Each is asserted asynchronously and released
through its own ``reset_sync``, a two-flop synchronizer that ``scan_mode`` bypasses so that the tester drives the
reset directly. The pass-through register has no reset, so the transmit bus keeps flowing while the engine is held
in reset.

A core reset alone stops the lanes, the fit unit and the sequencer, drops ``coef_valid`` and ``tone_valid``, loses
pending starts and returns every register to its reset value. After its release the coefficient store is cleared to
zero over 256 cycles before any loop or fit command can begin. The measurement banks and the delay lines keep
whatever they held. A register reset alone drops ``reg_ack`` and abandons the handshake in progress. The register-port
crossing is built so that neither reset can pair an old acknowledge with a new request. The interface specification
gives the outcome at the ports of each reset alone.

Clock gating uses the kit's gate with a test enable behind ``clock_gate``, and every gate takes ``scan_en`` as its
test enable, so all gates are open while the chains shift. Each lane has two gates, ``lane_gate`` for the slot and
``hold_gate`` for the result registers. The fit unit has three, ``u_clock_gate`` and the ring's ``u_head_gate`` and
``u_body_gate``. The sequencer has one for its idle state and the register file one for its configuration registers.
The measurement banks have six, one for the result pipeline, one for the two banks of each chain and one for the
read returns (see Measurement banks). With three lanes that makes 17 gates. The SRAMs are idled with their memory
enables. All other logic runs on the ungated core clock.

Units and pipeline
------------------

``iqc_pkg::LANES`` sets the number of lanes. It is 4 as planned, and 3 to 5 are legal. It is fixed at 3, the
minimum, by the first synthesis (see Size below).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - ingest
     - ``ingest``
     - input register for each chain, 9-bit write pointer, freeze of each chain and its freeze pointer
   * - delay line (x4)
     - ``delay_line``
     - one 512x32 two-port SRAM, port A written every cycle, port B read for the lanes and for capture reads
   * - lane (x ``LANES``)
     - ``sdft_lane``
     - chain select, window difference, twiddle phase and table, four 17x12 products, four 36-bit accumulators
   * - measurement banks
     - ``measure_banks``
     - eight 256x32 single-port SRAMs, result write queue, access arbiter
   * - fit unit
     - ``fit_unit``
     - ratio with a shared reciprocal, residual, correlation, projection, coefficient update
   * - coefficient store
     - ``coef_store``
     - one 256x16 single-port SRAM, clear after reset, link sender
   * - loop sequencer
     - ``loop_sequencer``
     - start queue, sweep slots and tone link, residual test, fit and send for the active chain
   * - register port
     - ``reg_port``, ``reg_bridge``, ``reg_file``
     - register-domain side, handshake crossing, core-domain registers and memory windows
   * - pass-through
     - ``tx_stage``
     - 256 flip-flops, one stage, no logic and no reset
   * - wrappers
     - ``sram_2p_512x32``, ``sram_1p_256x32``, ``sram_1p_256x16``, ``clock_gate``, ``sync_2ff``, ``reset_sync``,
       ``tie_low_keep``
     - kit macros and cells

Every SRAM output is registered by flip-flops placed at the macro pins with no logic in between. The two-port macro's
clock-to-output reaches 6.9 ns of the 8.138 ns period at the slow corner in its timing model, so no logic fits behind
it. Read data is therefore usable in the second cycle after the request is issued. The single-port macros' setup
time on address, data and enables reaches 3.9 ns at the slow corner, so the banks also register every macro input at
the macro's pins, and register the bank-select mux of the fit unit's and the register port's read data apart. A bank
read returns its data in the fourth cycle after it is granted. All ``*_DLY`` pins of the macros
are tied high, the BIST inputs are tied off with ``BIST_EN`` low and the bit masks are all ones.

Delay line
~~~~~~~~~~

The sample written in cycle n goes to address n mod 512 on port A. In the same cycle port B reads address
(n + 1) mod 512, which holds the sample written 511 cycles earlier. After the read register this is exactly the
sample that lies 512 samples behind the one the lanes take in, so the lanes form the window difference without any
further storage. Port A and port B never meet on one address, which matters because the macro has no collision
handling. While its chain is frozen, port A of a delay line stops writing and the contents stay as they were at the
freeze.

Lane
~~~~

A lane measures one frequency of one chain in a slot of 1,024 cycles. It clears its four accumulators at the transfer
of the slot's tone word. For the first 512 samples the subtracted sample is forced to zero, and for the next 512 the
lane adds the difference of the new sample and the one 512 samples older. The four products of that difference with
the twiddle are summed separately, and the tone and mirror bins are formed from the four sums at readout. The
multipliers take two stages and each accumulator closes its add and its clear in one cycle. The bins are rounded to
16 bits with the programmed shift and written to the banks. Slots run back to back, so a lane delivers one result
every 1,024 cycles while the tone link is ready.

Measurement banks
~~~~~~~~~~~~~~~~~

Chain c owns tone bank 2c and mirror bank 2c + 1. A result of gain state g and frequency index f is written to word
64g + f of both banks of the chain. Lanes that finish together are written one per cycle in lane order. On each bank
SRAM a lane result write comes first, then a fit read, then a register-port access. A refused access waits, and
every bank takes at most one access in a cycle, which is either a read or a write. The macro's read enable and write
enable are therefore never high together, and its write-through never occurs.

Every register of the banks is behind one of six clock gates, because in the workload the banks are idle in most
cycles:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Open while
     - Registers
   * - ``result_gate``
     - a slot begins, a lane finishes, a lane result waits, or the bin, shift or write stage holds a result
     - slot tags and the bin, shift and write stages (418)
   * - ``chain[c].bank_gate`` (4)
     - a lane write, fit request or register-port request names a bank of chain c, a memory enable of either bank
       is high, or read data of either bank stands at the macro outputs
     - memory enables, address and write-data registers and the output registers at the pins of banks 2c and
       2c + 1 (150)
   * - ``return_gate``
     - a fit read or register-port read is granted or is on its way back (``fit_valid_1`` to ``fit_valid_4``,
       ``reg_valid_1`` to ``reg_valid_4``)
     - return valid bits, bank selects, ``fb_rdata`` and ``rb_rdata`` (90)

Each gate is also open while the core reset is asserted, so that a gated register with a reset sees a clock edge
in reset even where the reset has no falling edge in simulation, as at time zero. The gated design is cycle for cycle identical to one on the
free clock at every port. A gated register skips an edge only where its next value equals its present one (the
valid bits, memory enables and slot tags) or where it is not read before its next load (data stages, address and
write data, output registers and read data, which are read only while their valid bit is set).

The bank gates take the requests rather than the grants, to keep the arbiter out of the enable path. A fit or
register-port request is refused only while a lane write or a fit read holds the same chain, so the request-based
enable of a chain is true in exactly the cycles of the grant-based one. A read granted in cycle t sets the memory
enable at edge t + 1, the macro reads at edge t + 2, and the output register takes the data at edge t + 3, for which
``fit_valid_2`` or ``reg_valid_2`` with its bank select opens the gate. The kit's model of the macro changes its
output only on a read, but nothing relies on that, because an output register is read only in the cycle after it
has taken a read's data. The output registers stay at the macro pins with no logic in front of them, since gating
the clock adds nothing on the data path.

A register that is not clocked can hold an unknown value in simulation until its first load, for example the bank
selects of the read return before the first read. Every such value is qualified by a valid bit wherever it is used.

Fit unit
~~~~~~~~

For one chain and gain state the fit unit reads the 64 tone and mirror words and forms the ratio r = M·T / \|T\|² for
each point. This form does not depend on the tone's start phase or on the loopback delay, which M·conj(T) would. One
reciprocal unit serves all points in turn. The ratios are correlated with the taps' phase patterns, projected by a
constant least-squares table onto the 16 taps and subtracted from the stored coefficients with the programmed step. In
a residual pass the unit only forms the ratios and returns the largest \|r\|² of the 256 points of the chain.

Coefficient store
~~~~~~~~~~~~~~~~~

Word 64c + 16g + t holds tap t of chain c at gain state g as a 16-bit signed code. The store is cleared to zero after
every core reset. Its link sender reads the 64 words of one chain in the order gain 0 to 3, tap 0 to 15 and sends each
as one word on the coefficient link.

Register port
~~~~~~~~~~~~~

The register-domain side captures a request from the four-phase handshake on ``reg_clk``. Request and acknowledge
cross as levels through ``sync_2ff``. Each request carries a one-bit tag that toggles with every new request and that
the acknowledge returns, and an acknowledge is accepted only for the request whose tag it carries. Address, direction
and write data are held stable while the request crosses, in register-domain registers that ``reg_rst_n`` does not
clear, so a request that is already crossing is served as issued. Read data is held in a core-domain register that
``rst_n`` does not clear, so an acknowledge that is already crossing completes with valid data. After its own reset
the register side starts no request until the core side reports idle. The core side drops without acknowledge a
request that falls before it is served.

Size
~~~~

The plan's size of about 32,000 placed cells was an estimate, made with four lanes and 480,000 um² of standard
cells. With ``LANES`` at its minimum of 3 the frozen RTL synthesizes to 39,027 cells, 13 macros included, and that
figure replaces the estimate. The locked limit of 64,000 cells is a ceiling at twice the planned size. The counts
below come from the flow's synthesis with the hierarchy kept, before flattening, scan, the clock tree, repair
buffers and spares.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um²)
   * - lanes (3 x about 6,300, twiddle tables and clock gates included)
     - 18,894
     - 264,526
   * - fit unit
     - 10,016
     - 140,180
   * - measurement banks' control (8 macros)
     - 5,893
     - 97,230
   * - loop sequencer
     - 1,267
     - 21,031
   * - register file
     - 953
     - 12,631
   * - ingest
     - 762
     - 19,500
   * - coefficient store (1 macro)
     - 303
     - 5,700
   * - register port and bridge, transmit stage, resets, delay lines (4 macros)
     - 917
     - 33,117
   * - total
     - 39,005
     - 593,914

The units add up to 39,005 cells; the flattened netlist, after the last mapping passes, has a few tens more. The
lanes hold 48% of the cells, the fit unit 26% and the banks' control 15%. The flow maps the logic for delay at the
slow corner, with a parallel-prefix adder map and ABC's delay script, which gives more and smaller cells than the
area mapping of the first synthesis, an earlier RTL that counted 30,975 cells with three lanes.

Arithmetic
----------

Every figure below is bit exact. The reference model in ``model/iqc_model.py`` implements it, and
``model/tables.py`` is the normative generator of the twiddle and projection tables. Signed values are two's
complement, ``>>>`` is an arithmetic shift right and sat\ *N* saturates to the *N*-bit signed range.

Samples, bins and twiddles
~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot starts at the rising edge E0 of ``clk`` at which the tone word transfers. Sample j of the slot (j = 0 to 1,023)
is the value of ``rx_data`` sampled at edge E0 + 1 + j. Frequency index f (0 to 63) uses bin

.. math::

   k(f) = 4f - 127

so the bins are odd and run from -127 to 125, with f = 0 to 31 below DC and f = 32 to 63 above it. A mirror bin -k is
3 mod 4 and a tone bin is 1 mod 4, so no mirror ever falls on a tone of the same sweep. Lane i of a slot with first
index f0 measures f = f0 + i, and its phase is p(j) = k(f)·j mod 512, a 9-bit value that advances by k mod 512 every
cycle.

The twiddle table holds

.. math::

   C(p) = \mathrm{round}\left(2047 \cos\frac{2\pi p}{512}\right), \qquad
   S(p) = \mathrm{round}\left(2047 \sin\frac{2\pi p}{512}\right)

for p = 0 to 511, rounded half up. Only the quarter wave of 129 entries (p = 0 to 128) is stored, and the rest follows
by symmetry, so \|C\| and \|S\| never exceed 2,047 and fit 12 bits.

Lane sums and bins
~~~~~~~~~~~~~~~~~~

The window difference is taken for I and Q separately, with 17 bits:

.. math::

   d(j) = x(j) \text{ for } j < 512, \qquad d(j) = x(j) - x(j - 512) \text{ for } j \ge 512

The four sums run over j = 0 to 1,023, each in its own 36-bit signed accumulator:

.. math::

   S_{IC} = \sum d_I C(p), \quad S_{QS} = \sum d_Q S(p), \quad S_{IS} = \sum d_I S(p), \quad S_{QC} = \sum d_Q C(p)

At readout the bins are formed with 37 bits:

.. math::

   T = (S_{IC} + S_{QS}) + j(S_{QC} - S_{IS}), \qquad M = (S_{IC} - S_{QS}) + j(S_{QC} + S_{IS})

T is the DFT of samples 512 to 1,023 at bin k and M the same DFT at bin -k. Each part v of T and M is rounded to a
16-bit bank value with the shift s = ``MEAS_SHIFT``::

    v16 = sat16((v + 2^(s-1)) >>> s)    for s >= 1
    v16 = sat16(v)                      for s = 0

A bank word holds I in bits 31 to 16 and Q in bits 15 to 0.

Ratio and residual
~~~~~~~~~~~~~~~~~~

For each point the fit unit takes T = (TI, TQ) and M = (MI, MQ) from the banks and computes::

    PR = MI*TI - MQ*TQ                 33-bit signed
    PI = MI*TQ + MQ*TI                 33-bit signed
    E  = TI^2 + TQ^2                   32-bit unsigned

    if E == 0:  RR = RI = 0
    else:
        z   = leading zeros of E in 32 bits
        EN  = E << z                   2^31 <= EN < 2^32
        RCP = floor(2^47 / EN)         17 bits, 2^15 < RCP <= 2^16
        RR  = sat18((PR * RCP) >>> (31 - z))
        RI  = sat18((PI * RCP) >>> (31 - z))

RR and RI are the ratio scaled by 2^16, saturated to +131,071 and -131,072. The residual of a point is

.. math::

   Q_f = (RR^2 + RI^2) \gg 4

as a 32-bit unsigned value in which 1.0 is 2^28. The residual of a sweep is the largest Q_f of its 256 points. The
loop has converged when that residual is below ``LEVEL`` in an unsigned 32-bit compare. The reset value 2,684 of
``LEVEL`` lies 50 dB below 1.0.

Correlation and projection
~~~~~~~~~~~~~~~~~~~~~~~~~~

For one gain state and m = 0 to 7, with phase p = k(f)·(m - 3) mod 512, the fit unit forms two exact 36-bit sums over
the 64 frequencies::

    URE[m] = sum over f of ( RR*C(p) + RI*S(p) )
    UIM[m] = sum over f of ( RI*C(p) - RR*S(p) )

    V[m]     =  UIM[m]      m = 0..7
    V[8 + m] = -URE[m]      m = 0..7

URE + j·UIM is 2,047·2^16 times the correlation of r with e^(-jw(m-3)). The projection and the update are::

    X[t]   = sum over s of Q[t][s] * V[s]         exact, 58 bits
    P[t]   = STEP * X[t]                          STEP unsigned, 8 bits
    D[t]   = (-P[t]) >>> (QS + 8)
    cin[t] = bit (QS + 7) of (-P[t])  AND  round_enable
    CODE_new[t] = sat16(CODE_old[t] + D[t] + cin[t])

The step is STEP / 256 of the least-squares correction, so the reset value 64 applies a quarter of it. In this
revision ``round_enable`` is the output of a kept tie-low cell, so the update truncates.

Image model
~~~~~~~~~~~

With the compensator equation of the interface specification, a tone at +w gives a ratio whose dependence on the
codes is exactly

.. math::

   r(w) = r_0(w) + e^{-j3w} \left( \frac{j}{2} \sum_{m=0}^{7} c_m e^{jwm} - \frac{1}{2} \sum_{m=0}^{7} d_m e^{jwm}
   \right)

with c_m and d_m the cross and direct taps as fractions (code / 2^15). The term does not depend on any delay before or
after the front end's imbalance. The normal equations of this model are real because the taps are real. For the 64
frequencies of a gain state the model matrix A has the column (j/2)·e^(jw_f(m-3)) for tap m of the cross branch and
-(1/2)·e^(jw_f(m-3)) for tap 8 + m of the direct branch.

Projection table
~~~~~~~~~~~~~~~~

``projection_table()`` in ``model/tables.py`` computes

.. math::

   G = \left( \mathrm{Re}(A^H A) + 0.01 \cdot \overline{\mathrm{diag}} \cdot I \right)^{-1}, \qquad
   Q[t][s] = \mathrm{round}\left( 2^{QS} \frac{G[t][s]}{4 \cdot 2047} \right)

rounded half up, with QS the largest integer for which every \|Q[t][s]\| stays within 32,767. Every diagonal entry of
Re(A^H A) is 64 x 1/4 = 16, so the ridge adds 0.16 to each. The ridge is needed because the normal matrix alone has a
condition number of about 64,000, and a few tap combinations that the 64 points hardly observe would otherwise amplify
measurement noise. The generator gives QS = 26 and a largest \|Q\| of 18,589.

The factor 4·2047 takes up the twiddle amplitude, the factor 1/2 of the model columns and the ratio's scale of 2^16
against the codes' 2^15. The shift of QS + 8 removes the table's 2^QS and the step's 256.
``scripts/gen_projection.py`` writes ``rtl/projection_rom.sv`` from the generator and stops when ``PROJECTION_SHIFT``
in ``rtl/fit_unit.sv`` differs from QS.

Datapath widths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Width
     - Bound
   * - sample part x
     - 16 signed
     - -32,768 to 32,767
   * - window difference d
     - 17 signed
     - \|d\| <= 65,535
   * - twiddle C, S
     - 12 signed
     - \|C\|, \|S\| <= 2,047
   * - lane product
     - 28 signed
     - 65,535 x 2,047 < 2^27
   * - lane accumulator
     - 36 signed
     - 512 x 32,768 x 2,047 = 34,342,961,152 < 2^35
   * - tone and mirror bins
     - 37 signed
     - sum of two accumulators
   * - bank value
     - 16 signed
     - saturated
   * - PR, PI
     - 33 signed
     - \|PR\| <= 2^31
   * - E
     - 32 unsigned
     - E <= 2^31
   * - RCP
     - 17 unsigned
     - 2^15 < RCP <= 2^16
   * - RR, RI
     - 18 signed
     - saturated
   * - point residual Q_f
     - 32 unsigned
     - (2 x 2^34) >> 4 = 2^31
   * - URE, UIM
     - 36 signed
     - 64 x 2 x 131,072 x 2,047 = 34,342,961,152 < 2^35
   * - projection X
     - 58 signed
     - 16 x 2^15 x 2^35 = 2^54
   * - coefficient code
     - 16 signed
     - saturated

The accumulator bound holds in every cycle and not only at the end of the slot. The twiddle repeats every 512 samples,
because k(f)·(j - 512) and k(f)·j are equal mod 512. The partial sum at sample j >= 512 is therefore the sum over
samples j - 511 to j alone, and before that it is a sum over fewer than 512 samples. A clipped full-scale tone that
follows the twiddle signs drives the tone bin's sum S_IC + S_QS to about 4.37e10, 27% above 2^35, and that is why the
four products are accumulated apart and the bins are formed only at readout, with 37 bits.

Sweep schedule
--------------

A sweep measures the 256 points of one chain, 64 frequencies at each of the four gain states, in slots that never
straddle a gain state. With L = ``LANES``, the slots are taken in this order::

    for g in 0..3:
        for s in 0..ceil(64/L) - 1:
            f0 = s*L
            n  = min(L, 64 - f0)
            slot with chain c, gain g, first index f0, tone count n

Each slot begins with one tone word that names the chain, gain state, first index and tone count. Lane i measures
f0 + i, and a lane with i >= n writes nothing. A slot's 1,024 cycles count from the transfer of its own tone word, so
a stall on ``tone_ready`` delays the slot and never shortens its window. The word of the next slot is offered so that
it can transfer at E0 + 1,024 at the earliest, and with ``tone_ready`` high the slots are exactly 1,024 cycles apart.

.. list-table::
   :header-rows: 1

   * - LANES
     - Slots per gain state
     - Last slot of a gain state
     - Slots per sweep
     - Cycles per sweep with ``tone_ready`` high
   * - 3
     - 22
     - f0 = 63, n = 1
     - 88
     - 90,112
   * - 4
     - 16
     - f0 = 60, n = 4
     - 64
     - 65,536
   * - 5
     - 13
     - f0 = 60, n = 4
     - 52
     - 53,248

The cycle counts run from the first tone transfer to the end of the last slot. The readout and bank write of the last
slot follow. ``model/test_model.py`` checks at all three lane counts that every bank word of a sweep is written once.

Loop sequencer
--------------

Software queues a loop or a fit command for a chain through ``START``. Pending starts are served one at a time,
lowest chain first, and loops and fit commands share that queue. No loop or fit command begins while the store is
being cleared after a core reset.

A loop on chain c runs as follows:

1. The freeze request of chain c is cleared, and the 64 stored coefficients of the chain are sent on the coefficient
   link. This alignment send makes the compensator hold what the store holds before the first fit adds to it.
2. Iteration i = 1, 2 and so on starts with a sweep of all slots, followed by a residual pass over the 256 points.
   ``RESIDUAL[c]`` and ``ITERATIONS[c]`` are updated.
3. The loop stops as converged when the residual is below ``LEVEL``. It stops at the limit when i is at least
   max(``ITER_LIMIT``, 1).
4. Otherwise a fit pass runs over gain states 0 to 3, each updating its 16 words of the store, and the chain's 64
   coefficients are sent. The next iteration follows.
5. At the stop ``DONE[c]`` is set and the chain is no longer busy.

The first tone word of a sweep can be offered once the last coefficient word has transferred. The compensator applies
a new set within 64 cycles of its last word, so the set is in effect from sample 512 of the first slot as long as the
front end's latency from the compensator to ``rx_data`` stays below 448 cycles.

A fit command on chain c runs a fit pass over gain states 0 to 3 on the banks' current contents, sends the chain's 64
coefficients and sets ``DONE[c]``. It runs no sweep and no residual test and leaves ``RESIDUAL[c]`` unchanged.
A fit pass takes from about 15,500 cycles, when the banks hold mostly zeros, to about 25,700 cycles, when every
point has its full energy and no leading zero, because the reciprocal and the ratio steps take longer on larger
values. The banks are not cleared by a reset, so a fit command after power-up runs on whatever they hold.

Floorplan and clocking
----------------------

Outline and core
~~~~~~~~~~~~~~~~

The outline is a rectangle of width to height 2:3. Utilization is 52% before spares, counting standard cells and
macros over the core area and leaving out spares, fill and decap. The macro area is

.. math::

   A_{macro} = 4 \times 685.49 \times 219.77 + 8 \times 416.64 \times 118.78 + 236.8 \times 118.78
   = 602{,}600.6 + 395{,}908.0 + 28{,}127.1 = 1{,}026{,}636\ \mu m^2

for the four 512x32 two-port macros (150,650 um² each), the eight 256x32 macros (49,489 um² each) and the 256x16 macro
(28,127 um²). The standard-cell area A_std is that of the flow's synthesis after the flip-flops are replaced by
scan flip-flops, 679,711 um² at LANES = 3 (run place-1g), and the core follows as

.. math::

   A_{core} = \frac{A_{macro} + A_{std}}{0.52}, \qquad W = \sqrt{\tfrac{2}{3} A_{core}}, \qquad H = \tfrac{3}{2} W

The floorplan script computes these from the netlist and rounds W to the site width and H to the row height, which
gave a core of 1,479.36 x 2,222.64 um. The macros alone would give a core of at least 1,147 x 1,721 um. The
standard-cell figure includes the scan flip-flops, which are large in this kit (63.5 um² for
``sg13g2_sdfrbpq_1``).

Macro placement and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro has its pins on one long edge. A pin edge keeps a halo of 10 um, so that the read registers sit within a
few microns of their pins. The delay lines and the banks stand in facing pairs, the lower macro of each pair mirrored
so that its pins face up. The clearances are these:

.. list-table::
   :header-rows: 1

   * - Edge
     - Gap
     - Halo on each macro
     - Rows left
   * - facing pin edges of a delay-line pair
     - 80 um
     - 10 um
     - 60 um (15 rows)
   * - facing pin edges of a bank pair
     - 130 um
     - 10 um
     - 110 um (29 rows)
   * - back edges of two macros back to back
     - 40 um
     - 10 um
     - 20 um (5 rows)
   * - other edge facing logic
     - 40 um at least
     - 40 um
     - none
   * - north or south edge of a stack at the core boundary
     - 32.68 um to the core edge
     - 10 um
     - 22.68 um (6 rows)
   * - west edge at the core boundary
     - none
     - none
     - none

The floorplan script places every register that an SRAM output drives alone in the channel row at its pin, filling
rows outward from the pin edge, and fixes it there. The read registers at the pins keep every output net below the
macro's 64 fF load limit (20.1 fF worst in run place-1g). The rows along the north and south core edges let spare
clusters reach the far edges of the end macros. The rows in a back-to-back
gap carry spare clusters and fill, because a gap without rows would leave core points there more than 100 um from a
spare cluster along the full 685 um length of a delay-line macro.

No vertical signal layer crosses a macro, so every net of a channel leaves it along the channel, on Metal3 and
Metal5. A bank channel carries the buses of four banks past the second column, about 300 register nets plus their
clock, reset and scan nets, and a delay-line channel those of two delay lines, about 200. With 0.42 um tracks a
channel of height h has h / 0.42 tracks on each horizontal layer, 310 for a bank channel. The channels, the
back-to-back gaps and the edge bands are therefore hard placement blockages during global placement, so that they
hold only the registers at the pins, the tie cells of the SRAMs' unused inputs, spare clusters, and the buffers that
repair and the clock tree add later. The blockages turn soft after global placement, and the tie cells are made after
it, one beside each tied pin. Run route-1 shows the channels full of other logic without these blockages.

The four delay lines stand in a column in the south-west corner, 32.68 um above the core's south edge, in two
facing pairs with a back-to-back gap between the pairs. The column is

.. math::

   4 \times 219.77 + 2 \times 80 + 40 = 1{,}079.08\ \mu m

high. Each pin channel holds the ingest registers, the address logic and the read registers of its two chains, and
the receive pins of those chains lie on the west edge at the channel. The lanes sit east of that column, where the
four 64-bit read buses fan out to every lane's chain select.

The eight banks stand in two columns in the north, 32.68 um below the core's north edge, each column four macros in
two facing pairs, so each column is

.. math::

   4 \times 118.78 + 2 \times 130 + 40 = 775.12\ \mu m

high. The band between the two stacks holds the fit unit and the coefficient SRAM, with the coefficient-link pins on
the west edge beside it. With 40 um halos above the delay-line column and below the bank stack and the two edge
bands, the band is H - 1,999.56 um high. It must hold the 118.78 um of the coefficient SRAM, so the core must be at
least 2,118.34 um high, which the 52% outline reaches when A_std is at least 529,000 um². The sequencer, the register file and the
register port sit in the north-east beside their east pins.

Pass-through corridor
~~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so the pass-through bus cannot cross a macro. It runs
north to south in a corridor along the east edge that holds no macro and no logic except its own repeaters, its
register rows and spare clusters. The 256 bits on vertical Metal4 alone need 256 x 0.48 = 122.88 um of tracks, and
the corridor shares them between Metal4 and Metal2. The corridor is 150 um wide, with the pins on every Metal4 track
of its middle 122.4 um. It is a hard blockage during global placement and a soft one afterwards, so that repair can
place repeaters of the bus and of the east ports in it. ``tx_in[i]`` and ``tx_out[i]`` lie in the same column, bit 0
westmost. The register rows stand at half the core height, so both 4.4 ns budgets see the same length of buffered
wire, H/2 each. The budget leaves 8.138 - 4.4 - 0.25 = 3.488 ns on each side for the wire, the register and its
clock skew. East pins cross the corridor on Metal3 and Metal5.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1 straps. TopMetal2 is left to the chip.
Metal5 straps cross every SRAM to reach its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins on Metal4. The block's supply
pins are its TopMetal1 straps. Static IR drop is held to 2.5% on each rail with the supply applied at the points where
the chip's TopMetal2 straps cross them, at the pitch given in the integration notes.

Electrical limits
~~~~~~~~~~~~~~~~~

A data pin must see a transition of at most 1.263 ns at every corner and in both modes. The kit's slow Liberty
indexes its delay tables by input transition up to 2.5074 ns, which is also its default limit, and 1.263 ns is the
index below it, so no delay is read from the last interval of a table. Route-9's worst path passed 2.19 ns at an
``sg13g2_o21ai_1`` on 146 fF there. Both modes' constraints set the limit on the whole design, so that every repair
of the flow and the sign-off electrical check hold it. SRAM inputs keep their own Liberty limit (0.595 ns at the
slow corner), and clock pins the limit of the clock tree below. Capacitance and fanout stay at the kit's Liberty
limits, 0.3 pF for each unit of drive and 8 loads.

Clock tree
~~~~~~~~~~

``clk`` enters on the west edge at 825.6 um, in the gap between the two delay-line pairs, and the sinks of its
register tree (6,222 flip-flops, the lockup latch and 17 clock gates) span nearly the whole core, from the pin
channels at the west edge to the pass-through register in the corridor. A ``sg13g2_buf_16`` at the pin drives the
trunk and the SRAM branch. The trunk runs east through the gap between the delay-line pairs and north towards the
centre of the sinks' box (747, 1,123 um), with a ``sg13g2_buf_16`` every 400 um, and its last buffer drives the
tree's root. The tree builder balances taps over the logic band, the pin channels and the corridor as one H-tree
with ``sg13g2_buf_8`` every 200 um and leaves of at most eight sinks within 50 um, since the kit's fanout limit of 8
binds clock nets too. Where it leaves a root of a short tree with 16 or 32 loads, the loads are split among copies of
that buffer, so that no level is added. Where that root hangs on a clock gate, the gate's ``sg13g2_slgcp_1`` would
drive all the copies (four ``sg13g2_buf_16``, 98 fF, 0.85 ns of slew at the slow corner for ``chain[2].bank_gate``),
so a buffer of the same master beside the gate drives them instead: the latest register at the tree stage moved
from 2.582 to 2.380 ns at the slow corner on placement estimates (run tree-2).

The builder places a branch point where its topology asks, and one that falls on a macro is legalized into the
nearest rows, often the gap between the delay-line pairs. Each last-level branch buffer of the free tree that stands
more than 100 um from the centre of its leaf buffers is therefore moved to that centre, or to the leaf nearest to it
where the centre lies on a macro. Only this level is moved, because moving the levels above lengthens the nets that
feed them and made the latest register 0.17 ns later. The builder adds no dummy loads. Its 639 dummy loads in run
route-9 (7,327 um²) balanced the capacitance of sibling branches, but without them the latest register moved by 5 ps
and the port registers by 3 ps at most, and the gate and port-register steps below balance the tree in any case.

Leaves are ``sg13g2_buf_8`` by default. A leaf whose latest register arrives by 2.27 ns at the slow corner, and
which drives no clock gate, is an ``sg13g2_buf_4`` where the slew at its pins stays within 0.16 ns at the slow
corner. The smaller leaf is about 0.12 ns slower at the slow corner, so these registers stay about 0.1 ns inside the
insertion target before extraction. The levels above keep the builder's ``sg13g2_buf_8`` and ``sg13g2_buf_16``,
since four-times branch buffers added about 1 ns of insertion over the ten levels of the free tree.

Each clock gate stands at the centre of its registers, and each gated branch has a tree of its own. The gates'
branches take two to five levels, from 36 registers to 718, so a branch whose mean arrival is more than 60 ps ahead
of the free registers gets buffers ahead of its gate, as long as its latest register stays 0.15 ns ahead of the
latest free one. Port budgets count from the mean arrival of all registers, and a port register more than 0.12 ns
ahead of that mean gets a buffer of its own on its leaf net.

Of the 6,222 flip-flops and the lockup latch on ``clk``, 4,825 are behind the 17 clock gates and 1,398 are on the
free clock. ``reg_clk`` clocks 97 flip-flops. A gate's enable is registered logic of its unit:

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Enable
     - Registers
     - Clocked
   * - ``lane_gate`` of each lane (3)
     - ``start`` or ``busy`` (slot active, pipeline or result pending)
     - 562 each
     - in every slot of a sweep
   * - ``hold_gate`` of each lane (3)
     - ``last_pipe[4]``
     - 144 each
     - once a slot, when the bins are taken
   * - fit unit ``u_clock_gate``
     - ``fit_start``, state not ``IDLE``, or ``fit_done``
     - 718
     - during a fit or residual pass
   * - fit ring ``u_head_gate``
     - ``head_update``, ``tail_write`` or ``rotate``
     - 36
     - when the ring's head moves
   * - fit ring ``u_body_gate``
     - ``tail_write`` or ``rotate``
     - 540
     - when the ring moves
   * - sequencer ``u_idle_gate``
     - ``take``, ``engine_active``, or core reset
     - 250
     - while a loop runs
   * - register file ``u_config_gate``
     - ``config_write``, or core reset
     - 55
     - on configuration writes
   * - banks ``result_gate``
     - a slot start, a finishing lane, or a valid bit of the result pipeline, or core reset
     - 418
     - 0.51% of the workload's cycles
   * - banks ``chain[c].bank_gate`` (4)
     - a request or memory enable of the chain's two banks, or read data at their outputs, or core reset
     - 150 each
     - 2.97% for chain 1, reset cycles only for the others
   * - banks ``return_gate``
     - a granted read or a valid bit of the read returns, or core reset
     - 90
     - 4.24% of the workload's cycles

The free registers are clocked in every cycle. Most of them take new data in every cycle as well, because their
inputs stream:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Reason for the free clock
   * - spare clusters
     - 424
     - The respin's flags need flip-flops on the free clock.
   * - ingest
     - 322
     - Each chain writes one receive sample per cycle into its delay line.
   * - pass-through register
     - 256
     - The transmit bus moves in every cycle.
   * - delay-line read registers
     - 128
     - The lanes read port B of the delay lines in every cycle.
   * - register bridge, register file, coefficient store, sequencer, slot tags, reset synchronizer, lockup latch
     - 268
     - status, handshake and control registers without a gate (88, 54, 75, 20, 28, 2 and 1)

While a sweep runs, the three lane trees run with the free clock, so 3,084 registers are clocked in nearly
every cycle. The banks' open fractions were counted in the workload run of the bench (run power-1); those of the
other gates have not been measured.

The targets follow from the period and from sign-off's limits:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
     - Reason
   * - register insertion delay
     - at most 2.5 ns at the slow corner
     - The 5% early and late derates cost 10% of the unshared clock path on every setup and hold check, at most
       0.25 ns or 3% of the period at 2.5 ns. The trunk takes three buffers, the 6,222 sinks five levels at a
       fanout of 8, and a branch reaches up to 1,850 um from the root.
   * - port registers of each interface (rx, coef, tone, tx, scan)
     - within 0.25 ns of the mean arrival at every corner, with the flow's estimates
     - Sign-off allows 0.5 ns with macros (3% of the period or 500 ps). The same channel registers read 0.33 ns
       from the mean at placement and 0.91 ns at sign-off's extraction in run route-3, so half the limit is
       left to the routed wires.
   * - clock-pin slew
     - at most 150 ps at the typical corner
     - sign-off's limit
   * - ``reg_clk`` mean arrival
     - within 0.15 ns of that of ``clk`` at the slow and the fast corner
     - In shift mode both ports carry one tester clock, and paths between the two domains keep their hold check
       in both directions.

``flow/clock_report.tcl`` (``make clock-report``) measures these at the slow, typical and fast corners, one corner
in a session as sign-off times clocks, and fails on a missed target. On the database of the cts stage it gives the
following (run tree-1, placement estimates):

.. list-table::
   :header-rows: 1

   * - Corner
     - insertion delay min / mean / max (ns)
     - worst port register from the mean (ns)
     - SRAM clock before the mean register (ns)
     - worst clock-pin slew (ps)
     - ``reg_clk`` mean from ``clk``'s (ns)
   * - slow
     - 2.058 / 2.287 / 2.424
     - +0.126 (rx)
     - 1.307 to 1.563
     - 117.1 (no limit at this corner)
     - +0.016
   * - typical
     - 1.284 / 1.418 / 1.501
     - +0.080 (rx)
     - 0.786 to 0.956
     - 71.7
     - +0.005
   * - fast
     - 0.845 / 0.933 / 0.997
     - +0.063 (rx)
     - 0.494 to 0.615
     - 45.3
     - +0.009

On the same database the tree holds 339 ``sg13g2_buf_16``, 964 ``sg13g2_buf_8``, 245 ``sg13g2_buf_4`` and 44
``sg13g2_buf_2`` in 42,070 um². OpenSTA estimates 26.1 mW for these cells at the typical corner on placement
parasitics, with every clock gate open, against 29.7 mW and 51,638 um² for the tree of run route-9 with its dummy
loads. The tree of run tree-1 has not been routed, so its insertion delay on extraction is not yet known.

On the routed database of run route-9, ``make final-clock-report`` runs the same script on sign-off's extraction at
each corner. It reads an insertion delay of 2.007 / 2.223 / 2.524 ns at the slow corner, 1.272 / 1.403 / 1.584 ns
at the typical and 0.858 / 0.944 / 1.064 ns at the fast one. The worst port register is +0.224 ns from the mean
(rx, slow), the worst clock-pin slew at the typical corner is 68.5 ps, and ``reg_clk`` is +0.112 ns from ``clk``
at the slow corner and +0.015 ns at the fast one. Thirteen registers of delay lines 2 and 3 exceed the 2.5 ns
target by up to 24 ps. Their branch buffer stood at the core's west edge, about 300 um from its leaf buffers. This
is a listed miss until a routed database with the moved branch buffers of run tree-1 is measured.

The SRAM clock pins are not leaves of that tree. A second ``sg13g2_buf_16`` beside the pin buffer drives one buffer
for the delay lines, one for the banks and one for the coefficient store, each driving a buffer beside every macro
of its group. The early clock E, the time by which a macro is clocked before the mean register, has a window. The
macros need up to 0.92 ns of hold on their inputs, which the registers at their pins meet with their
clock-to-output delay and E, and a read takes up to 6.9 ns of the 8.138 ns period, which E extends. A larger E
takes as much from the setup of the registered inputs. With the tree of run cts-2, E is 0.93 ns for the banks to 1.42 ns for the delay lines at the slow corner, and 0.25 to 0.64 ns at the fast corner. The
registered inputs then keep at least 2.23 ns of setup and the read registers at least 1.75 ns at the
slow corner. The banks, at the far end of the SRAM branch from the pin, lie at the short end of the window: their
inputs missed hold by up to 0.114 ns at the fast corner before repair (163 pins), and the cts stage's hold repair closes
that on the data paths (+0.031 ns after it). A bank clock earlier by that margin would need a shorter branch
from the pin, which the 1,300 um to the bank stacks does not allow.

``reg_clk`` enters on the east edge and serves only the register-domain side of the register port, 97 flip-flops.
Its own tree reaches them in about 0.6 ns, so a chain of ``sg13g2_buf_2`` ahead of its root brings its mean arrival
to that of ``clk``. Delay cells slow down more at the slow corner than the ``clk`` tree, whose wires do not, and
left ``reg_clk`` 0.52 ns early at the fast corner with its mean matched at the slow one (the flow's estimates on
the cts database of run route-3). The chain
ends where one more buffer would widen the larger of the two offsets, at 18 buffers. It stands west of
the pass-through corridor, beside the register port.

Spare cells
~~~~~~~~~~~

Spare clusters of one fixed mix are placed on a grid of about 140 um over the standard-cell rows, including the rows
of the corridor, the pin channels and the back-to-back gaps. A grid node that falls on a macro or a halo moves to the
nearest legal row. Extra clusters stand beside the fit unit's update path and beside the status register. Where a
point outside the two-port macros is still more than 100 um from every cluster, one more cluster goes to the
nearest free place (six in run place-1g, 185 clusters in all). Each
cluster holds two scan flip-flops on a leaf of the ungated core clock and in a scan chain, inverters, NAND, NOR, XOR,
AND-OR and multiplexer cells, a buffer and tie cells, with every input tied. Together they take at least 2% of the
cell area.

The spare script measures the distance to the nearest cluster for every core point, inside the macros included. A
point at the centre line of a two-port macro lies 109.9 um from its nearest edge and 10 um more from the nearest row,
so a band along the centre of each delay-line macro cannot come within 100 um of a cluster. The script lists those
bands, the points that no row can bring within 100 um, as a miss up to 131.2 um from a cluster. It lists the other
points of the two-port macros that lie more than 100 um from a cluster, beside the bands, as a second miss up to
115.4 um: a row lies within 100 um of each, but the clusters along the long edges of those macros stand too far
apart to reach them. Any other point farther than 100 um from every cluster fails the script.

Late changes
------------

Both late changes go into one metal-only respin in which no cell is added, moved or resized.

The rounding change adds the product's first dropped bit to the coefficient update, on the fit unit's tightest path.
Synthesis would remove that bit and the adder's carry-in from a truncating design, and rebuilding them from spare
gates would not fit the path. The base revision therefore keeps the carry-in of the update adder as bit QS + 7 of
-P[t] ANDed with ``round_enable``, the output of ``tie_low_keep``. The respin moves that AND input to a spare
tie-high cell. Because the constant removes the path from ordinary timing analysis, an additional timing run of the
base sets ``round_enable`` to 1 by case analysis and requires at least 1 ns of setup slack on the path at the slow
corner.

The iteration-limit flags use four spare flip-flops of the clusters beside the status register, on the ungated core
clock, and spare gates for their set, clear and read paths. They appear in the ``LIMIT`` field of ``STATUS``.
