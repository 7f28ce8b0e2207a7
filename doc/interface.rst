Colymbus-IQC interface specification
====================================

The engine ``iqc_engine`` takes the four receive sample streams, drives the tone generator and the front end's
compensator over two valid/ready links, is controlled through a request-and-acknowledge register port on its own
clock, and passes the transmit sample bus through one register stage. This document states what is seen at those
ports and registers, fully enough to verify the block from it.

Ports
-----

Budgets are input or output delays outside the block, counted from the mean clock arrival at the port registers, in
the ``func`` mode. The minimum input and output delay is 0 ns on every port.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Budget
   * - ``clk``
     - in
     - 1
     - core clock, 8.138 ns
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous assert, released on ``clk``
     -
   * - ``rx_data``
     - in
     - 128
     - ``clk``
     - 3.3 ns
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - 3.3 ns
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     - 3.3 ns
   * - ``coef_data``
     - out
     - 32
     - ``clk``
     - 3.3 ns
   * - ``tone_valid``
     - out
     - 1
     - ``clk``
     - 4.1 ns
   * - ``tone_ready``
     - in
     - 1
     - ``clk``
     - 4.1 ns
   * - ``tone_data``
     - out
     - 32
     - ``clk``
     - 4.1 ns
   * - ``reg_clk``
     - in
     - 1
     - register clock, 20 ns
     -
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous assert, released on ``reg_clk``
     -
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - 8 ns
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 8 ns
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - 8 ns
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - 8 ns
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - 8 ns
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - 8 ns
   * - ``tx_in``
     - in
     - 256
     - ``clk``
     - 4.4 ns
   * - ``tx_out``
     - out
     - 256
     - ``clk``
     - 4.4 ns
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     -
   * - ``scan_mode``
     - in
     - 1
     - static in ``func``
     -
   * - ``scan_in``
     - in
     - 8
     - ``clk`` in ``shift``
     -
   * - ``scan_out``
     - out
     - 8
     - ``clk`` in ``shift``
     -

Every input, clocks and resets included, is timed as driven by the kit's ``sg13g2_buf_4``, and every output as
driving a load of 10 fF. These figures hold in both modes and are the ones that sign-off uses, so a driver on the chip
must be at least as strong and a load no larger. In ``func`` each reset is asynchronous and bounded to 8 ns from its
port to the reset synchronizer, with no hold check. ``scan_in`` and ``scan_out`` are unused in ``func`` and are still
timed with 4 ns on ``clk`` each way.

In ``shift`` both clocks have a period of 40 ns and every budget counts from the mean arrival of the tester clock at
the port registers, with a minimum delay of 0 ns as in ``func``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Driver
     - Load
     - Budget in ``shift``
   * - ``clk``, ``reg_clk``
     - ``sg13g2_buf_4``
     -
     - tester clock, 40 ns
   * - ``rst_n``, ``reg_rst_n``
     - ``sg13g2_buf_4``
     -
     - 10 ns to every register, no hold check
   * - ``scan_en``, ``scan_mode``
     - ``sg13g2_buf_4``
     -
     - held at 1
   * - ``scan_in``
     - ``sg13g2_buf_4``
     -
     - input 10 ns on ``clk``
   * - ``scan_out``
     -
     - 10 fF
     - output 10 ns on ``clk``
   * - ``rx_data``, ``coef_ready``, ``tone_ready``, ``tx_in``
     - ``sg13g2_buf_4``
     -
     - input 10 ns on ``clk``
   * - ``coef_valid``, ``coef_data``, ``tone_valid``, ``tone_data``, ``tx_out``
     -
     - 10 fF
     - output 10 ns on ``clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``sg13g2_buf_4``
     -
     - input 10 ns on ``reg_clk``
   * - ``reg_ack``, ``reg_rdata``
     -
     - 10 fF
     - output 10 ns on ``reg_clk``

Receive samples
---------------

``rx_data`` carries one sample of every chain in every cycle, with no valid. Chain c occupies bits 32c + 31 to 32c,
I in the upper 16 bits and Q in the lower 16, both two's complement. The samples are the compensator's output. The
engine samples ``rx_data`` on every rising edge of ``clk`` except while the core domain is in reset.

Links
-----

Both links are valid/ready. A word transfers at a rising edge of ``clk`` at which valid and ready are both high. Once
valid is raised, it stays high with the data unchanged until the word transfers. The only exception is a core reset,
which drops valid at once. Ready can be held low for any number of cycles, and the engine then waits with its word.

Coefficient link
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``coef_data``
     - Field
   * - 31 to 30
     - chain
   * - 29 to 28
     - gain state
   * - 27 to 24
     - tap
   * - 23 to 16
     - 0
   * - 15 to 0
     - coefficient code, 16-bit signed

The engine sends the coefficients of one chain as a set of 64 words, in the order gain state 0 to 3 and within each
gain state tap 0 to 15. Taps 0 to 7 are the cross branch (I into Q) and taps 8 to 15 the direct branch (Q into Q).
Back-pressure on ``coef_ready`` delays the rest of the loop, which does not go on to the next sweep until the last
word of the set has transferred.

The compensator in the front end must implement, for each chain and its current gain state,

.. math::

   y_I[n] = x_I[n-3]

   y_Q[n] = x_Q[n-3] + \sum_{m=0}^{7} \left( c_m \, x_I[n-m] + d_m \, x_Q[n-m] \right)

with c_m = CODE[chain][gain][m] / 2^15 and d_m = CODE[chain][gain][8 + m] / 2^15. The main path has a delay of 3
samples, so the taps reach 3 samples before and 4 after it. The sum is formed exactly and quantized to the receive
format by rounding half up and saturating to 16 bits. The signs are as written, so a positive code c_m adds a positive
share of x_I[n-m] to ``y_Q``. The compensator must apply a new set within 64 cycles of ``clk`` after the transfer of
the last word of the set. Words of a set may be applied one by one as they arrive.

The cross branch is what lets real taps correct a quadrature phase error. With a real h, the form y = x + h·conj(x)
gives a real image factor, while a quadrature phase error needs an imaginary one of the same sign on both sides of
DC (about -j0.0175 for the failing case of the design review). A real cross tap c gives the image factor jc/2 and a
real direct tap d gives -d/2, so real taps can set both parts of the image factor. The tone bins
of a sweep lie on both sides of DC, so the fit sees both sides.

Tone link
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``tone_data``
     - Field
   * - 31 to 30
     - chain
   * - 29 to 28
     - gain state
   * - 27 to 22
     - first frequency index f0
   * - 21 to 19
     - tone count n, 1 to 5
   * - 18 to 0
     - 0

On each word the tone generator replaces its tones by n tones at bins k(f0) to k(f0 + n - 1), with k(f) = 4f - 127
and a bin of 1/512 of the sample rate, at the given gain state, and loops them into the given chain. Each transfer
starts a slot of 1,024 cycles. The next word is offered so that it can transfer 1,024 cycles after the previous one
at the earliest, and holding ``tone_ready`` low delays the next slot without shortening any window. The generator's
apply latency plus the loopback latency from the transfer to ``rx_data`` must stay below 512 cycles, because sample
512 of a slot is the first that counts.

Pass-through bus
----------------

``tx_out`` equals ``tx_in`` delayed by exactly one rising edge of ``clk``. The stage has no logic and no reset, so it
runs through every reset of the engine and in every mode in which ``clk`` runs.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The master raises ``reg_req`` with ``reg_write``,
``reg_addr`` and, for a write, ``reg_wdata``, and holds all of them until ``reg_ack`` is high. For a read,
``reg_rdata`` is valid in every cycle in which ``reg_ack`` is high. The master then drops ``reg_req``, and ``reg_ack``
falls after it. The next request may be raised once ``reg_ack`` is low. For a write, ``reg_rdata`` carries no
meaning. The time from request to acknowledge is not fixed, because the request crosses into the core domain and may
wait for a memory.

Every request carries an internal one-bit tag that toggles from one request to the next and that the core side
returns with its acknowledge. The register side raises ``reg_ack`` only for an acknowledge whose tag matches the
request that is waiting. An acknowledge left over from a request that a reset abandoned is therefore never taken as
the answer to a new one.

Register map
------------

Addresses are word addresses. Fields not listed read 0 and ignore writes. Addresses in 0x000 to 0x0FF that hold no
register also read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x000
     - ``ID``
     - read only
     - 0x49514301
   * - 0x001
     - ``CONFIG``
     - read only
     - ``LANES``
   * - 0x004
     - ``START``
     - write to queue, read pending
     - 0
   * - 0x005
     - ``STATUS``
     - read, write 1 to clear ``DONE`` and ``LIMIT``
     - 0x00010000
   * - 0x006
     - ``FREEZE``
     - read and write
     - 0
   * - 0x008
     - ``MEAS_SHIFT``
     - read and write
     - 20
   * - 0x009
     - ``STEP``
     - read and write
     - 64
   * - 0x00A
     - ``LEVEL``
     - read and write
     - 2684
   * - 0x00B
     - ``ITER_LIMIT``
     - read and write
     - 8
   * - 0x00C
     - ``CAPTURE_PAGE``
     - read and write
     - 0
   * - 0x010 + c
     - ``RESIDUAL[c]``
     - read only
     - 0xFFFFFFFF
   * - 0x014 + c
     - ``ITERATIONS[c]``
     - read only
     - 0
   * - 0x018 + c
     - ``FREEZE_POINTER[c]``
     - read only
     - 0

The reset value of ``STATUS`` shows the store clear that follows every core reset. It reads 0 once the clear ends
after 256 cycles.

Register fields
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Description
   * - ``CONFIG``
     - 2 to 0
     - ``LANES``
     - number of lanes built
   * - ``START``
     - 3 to 0
     - ``LOOP``
     - write 1 to bit c to queue a loop on chain c, read 1 while that loop is pending
   * - ``START``
     - 7 to 4
     - ``FIT``
     - write 1 to bit 4 + c to queue a fit command on chain c, read 1 while it is pending
   * - ``STATUS``
     - 3 to 0
     - ``DONE``
     - set when a loop or fit command on chain c stops, sticky, write 1 to clear
   * - ``STATUS``
     - 7 to 4
     - ``BUSY``
     - chain c has a pending or active loop or fit command
   * - ``STATUS``
     - 11 to 8
     - ``FROZEN``
     - effective freeze of chain c
   * - ``STATUS``
     - 15 to 12
     - ``LIMIT``
     - set with ``DONE`` when a loop on chain c stops at its limit without converging, sticky, cleared with
       ``DONE`` by writing 1 to bit c; 0 in the base revision
   * - ``STATUS``
     - 16
     - ``CLEARING``
     - coefficient store clear in progress
   * - ``STATUS``
     - 17
     - ``ACTIVE``
     - a loop or fit command is running
   * - ``STATUS``
     - 19 to 18
     - ``ACTIVE_CHAIN``
     - chain of the running loop or fit command, meaningful while ``ACTIVE`` is 1
   * - ``FREEZE``
     - 3 to 0
     - ``REQUEST``
     - freeze request of chain c
   * - ``MEAS_SHIFT``
     - 4 to 0
     - ``SHIFT``
     - right shift s of the bins before the bank write
   * - ``STEP``
     - 7 to 0
     - ``STEP``
     - update step, STEP / 256 of the least-squares correction
   * - ``LEVEL``
     - 31 to 0
     - ``LEVEL``
     - residual below which a loop has converged, 1.0 = 2^28
   * - ``ITER_LIMIT``
     - 7 to 0
     - ``LIMIT``
     - largest number of sweeps in a loop, 0 acts as 1
   * - ``CAPTURE_PAGE``
     - 1 to 0
     - ``CHAIN``
     - chain shown in the capture window
   * - ``RESIDUAL[c]``
     - 31 to 0
     - ``RESIDUAL``
     - residual of the last sweep of chain c
   * - ``ITERATIONS[c]``
     - 7 to 0
     - ``COUNT``
     - sweeps of the last loop on chain c
   * - ``FREEZE_POINTER[c]``
     - 8 to 0
     - ``POINTER``
     - while chain c is frozen, the delay-line address that the next sample would have used when it froze,
       otherwise the address of the next sample

A start for a chain whose loop or fit command is already pending or active is ignored. A write with both bits of one
chain queues the loop. Writing 1 to a ``LOOP`` or ``FIT`` bit also clears the chain's freeze request, even when the
start itself is ignored. When the same cycle sets and clears a ``DONE`` or ``LIMIT`` bit, the bit is set.

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Window
     - Word
   * - 0x100 to 0x1FF
     - coefficient store, addr[7:0] = 64 x chain + 16 x gain state + tap
     - code in bits 15 to 0, sign-extended on read, bits 15 to 0 of the write data on write
   * - 0x200 to 0x3FF
     - capture, delay-line address addr[8:0] of chain ``CAPTURE_PAGE``
     - sample in the ``rx_data`` format of one chain, read only, 0 when that chain is not frozen
   * - 0x400 to 0x7FF
     - none
     - reads 0, writes ignored
   * - 0x800 to 0xFFF
     - banks, bank addr[10:8], word addr[7:0] = 64 x gain state + frequency index
     - bank word, I in bits 31 to 16 and Q in bits 15 to 0

Bank b holds the tone results of chain b / 2 when b is even and its mirror results when b is odd. The capture window
shows the delay line as it was at the freeze. The newest sample is at ``FREEZE_POINTER[c]`` - 1 and the oldest at
``FREEZE_POINTER[c]``, both mod 512.

Writes to the coefficient store and the banks are performed only while the engine is idle, that is with no store
clear in progress and no loop or fit command pending or active. Otherwise they are acknowledged and dropped. Writes to
the capture window are acknowledged and ignored. Reads of every window are always served and wait for the memory.

Shared resources and order
--------------------------

Bank port
~~~~~~~~~

Each bank SRAM serves lane result writes, fit reads and register-port accesses, in that priority. A request that
loses waits and is issued in a later cycle. A register read of a bank word that waits behind a result write to the
same word returns the new result. A fit pass keeps its banks busy, so a register read of one of them can wait until
the pass leaves that bank. A register read during a sweep returns either a slot's result or the value before it, and that
order is free.

Coefficient store port
~~~~~~~~~~~~~~~~~~~~~~

The store's single port serves its own clear after a core reset, the fit unit, the link sender and the register port.
The clear comes first, and no other access is issued while it runs. The fit unit and the link sender, which the
sequencer never runs at the same time, come before the register port. A register read waits, and one that arrives during a
clear returns 0 after the clear ends. A register read during a loop returns the code either before or after
the running fit pass has updated it, and that order is free.

Delay-line port B and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port B of a delay line is used by the lanes while its chain is swept and by capture reads while its chain is frozen.
These never meet, because a chain cannot be frozen while a loop or fit command on it is pending or active. A capture
read of a chain that is not frozen does not touch the memory and is acknowledged with 0. A capture read of a frozen
chain can run while another chain is swept, because the two use different macros. Port A stops writing a frozen chain, so
a capture read never meets a write.

Lanes finishing together
~~~~~~~~~~~~~~~~~~~~~~~~

All lanes of a slot finish in the same cycle and write the tone and mirror banks of the same chain. Their results are
written one per cycle in lane order, lane 0 first, each lane's tone and mirror word in the same cycle.

Register access during a sweep or fit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register reads are served at any time. Writes to the coefficient store and bank windows are dropped while the engine
is not idle, as above. Writes to the control registers take effect in the cycle after they are served. The sequencer
takes ``STEP`` at the start of each fit pass and ``LEVEL`` and ``ITER_LIMIT`` at each residual test. A new
``MEAS_SHIFT`` applies to the results read out after it is written, so a write during a sweep can take effect in the
middle of that sweep.

Freeze
~~~~~~

The effective freeze of chain c (``FROZEN``) is its freeze request while the chain has no pending or active loop or
fit command. A freeze request written for a busy chain therefore waits and takes effect when the chain goes idle.
Queuing a loop or fit command on a chain clears its request, and a frozen chain is released in the same cycle. When a
chain becomes frozen, its port A stops writing and ``FREEZE_POINTER[c]`` takes the address that the next sample would
have used. When the freeze ends, writing resumes at the current write pointer. The first 512 samples of every slot
do not use older contents, so the stale part of the delay line does not affect a later sweep.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ``rst_n`` low alone
     - ``coef_valid`` and ``tone_valid`` fall at once, also in the middle of a set or a slot. Pending and active
       loops and fit commands are lost. Every register takes its reset value. ``tx_out`` keeps following ``tx_in``.
       The engine ignores ``rx_data``, ``coef_ready`` and ``tone_ready``.
   * - register access while the core is in reset
     - The register side holds the request without acknowledge until the core domain is out of reset, then the
       core side serves it. A write is then performed, and because every write is idempotent, performing one again
       does no harm. A read acknowledge that was already crossing completes with valid data.
   * - first cycles after ``rst_n`` rises
     - The store is cleared over 256 cycles and ``STATUS.CLEARING`` reads 1. Starts written meanwhile are queued and
       begin after the clear. Window writes are dropped, and store reads wait for the clear. Both links stay idle
       until a loop or fit command sends.
   * - ``reg_rst_n`` low alone
     - ``reg_ack`` falls at once and the access in progress is abandoned. A write that the core side has already
       taken is performed, and one that it has not yet taken is dropped, so software rewrites after the reset. The
       core domain goes on with its loop.
   * - first cycles after ``reg_rst_n`` rises
     - A request is taken but not passed on until the core side reports idle, then it is served normally.
   * - scan mode
     - With ``scan_mode`` at 1 both reset synchronizers are bypassed and the tester drives the resets directly.

After a core reset the compensator still holds the set it had, possibly half written. The store is cleared, and
every loop begins by sending the stored set, so the first fit of a loop adds to what the compensator holds. A fit
command adds to the store as it stands, so after a core reset it must follow a loop on its chain or a rewrite of that
chain's store words.

Test ports
----------

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and ``clk`` and ``reg_clk`` carry the same 25 MHz tester clock
in phase. ``scan_in[i]`` and ``scan_out[i]`` are the ends of chain i of eight. In ``func`` both are held at 0.
