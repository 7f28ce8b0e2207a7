Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Findings R1 to R9
come from the first review and S1 to S5 from a second review of the plan as fixed. P1 holds the failing cases of the
clock gating of the measurement banks, a change of the architecture made for power after release 1.0. Every finding
was shown with a failing case, and every fix is in the specification or the interface specification. Bench runs are named by their
run names, and model tests are the functions of ``model/test_model.py``. A run marked planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The ratio M·conj(T)/\|T\|² turns with the tone's start phase and the loopback delay. With a delay of 10
       samples its phase error passes 90 degrees from bin 7 upward, the update pushes the wrong way and every chain
       runs to its iteration limit.
     - high
     - r = M·T/\|T\|² for every point, with one shared reciprocal.
     - ``test_ratio_independent_of_delay_and_start_phase``, ``test_conjugate_ratio_does_not_converge``,
       ``test_loop_converges_with_frequency_dependent_imbalance``. Bench runs fit and workload, whose cases the
       model makes with a nonzero loopback delay and random start phases (``tests/cases/generate.py``).
   * - R2
     - With three or five lanes, ceil(256/LANES) slots straddle gain states (slot 21 at three lanes holds gain 0 f63
       and gain 1 f0 and f1), and the last slot writes over the first words of the sweep.
     - high
     - 4 x ceil(64/LANES) slots, each inside one gain state, a tone count in the tone word and no bank write from a
       lane without a tone.
     - ``test_sweep_writes_every_word_once`` at 3, 4 and 5 lanes, ``test_straddling_schedule_is_rejected``. Bench runs
       workload and lanes at LANES 3 and 5 by ``scripts/lane_count_sim.sh`` (``make lane-counts``, in CI): 88 and
       52 slots.
   * - R3
     - A register reset during a stalled bank read, then a write in the first cycle after it, is acknowledged by the
       read's late acknowledge and never performed. A core reset while an acknowledge crosses returns cleared or torn
       read data.
     - high
     - One-bit request tag returned with the acknowledge, register side waits for core idle after its reset, core
       drops a withdrawn request, read-data register outside the core reset.
     - Bench run resets, each reset alone in mid-traffic with a stalled bank read and an access in the first cycle
       after the reset.
   * - R4
     - A clipped full-scale tone at the measured bin sums to about 4.37e10 in a tone accumulator, 27% above 2^35, and
       the stored tone changes sign.
     - medium
     - Four products accumulated apart in 36 bits, bins formed at readout with 37 bits, twiddles within ±2,047.
     - ``test_clipped_full_scale_tone_keeps_its_sign``. Bench runs lanes and links with the clipped tone.
   * - R5
     - Channels of 80 um with 40 um halos on both macros leave no row. Read registers land 700 um from their pins, 64
       of the 128 delay-line output nets exceed the 64 fF limit and slack at the register drops to 0.15 ns.
     - high
     - Facing pairs 80 um apart with 10 um halos on the pin edges, read registers at the pins, stack heights
       derived again. Bank pairs were later set 130 um apart, and every channel kept clear of other logic in global
       placement, after global routing overflowed in the channels (run route-1).
     - ``flow/macros.tcl`` places every read register at its pin, and ``report_read_nets`` in the placement stage
       lists the load, length and slack of every SRAM output net (run place-1).
   * - R6
     - The rounding change needs the first dropped bit and the update adder's carry-in, which synthesis removes from
       a truncating design. Rebuilding them from spares costs 2.3 to 2.9 ns. Flag flops on a gated clock or on
       ``reg_clk`` lose events or break the crossing check.
     - medium
     - The base keeps the dropped bit ANDed with a kept tie-low as the carry-in. The flags use four spare flops on
       the ungated core clock beside the status register.
     - ``test_truncating_and_rounding_update``. The placement stage repairs and reports the carry-in path with the
       enable at 1 (run place-1). Both late changes tried on the placed database with 28 spare cells, the carry-in
       path at +1.110 ns, and the result proved equal to the patched RTL (``runs/late-change-trial.rst``). The
       respin on the routed database and its sign-off run, planned.
   * - R7
     - With ``tone_ready`` low from 64 cycles before a slot boundary to 700 after it, a fixed schedule sums at least
       188 cycles of the previous tones and stores near-zero tone bins.
     - medium
     - Each slot's 1,024 cycles start at the transfer of its tone word. Apply plus loopback latency stay below 512
       cycles.
     - Bench run links with random stalls on both links, checked against the model. Bench run workload measures the
       cycles per slot.
   * - R8
     - A capture read on port B of a delay line that the lanes use corrupts a slot, and one on an unfrozen chain can
       hit the address that port A writes. The 12-bit address cannot hold 4,352 words of windows.
     - low
     - Capture reads only from a frozen chain, no freeze while the chain is busy, paged capture window.
     - Bench run capture with reads during a sweep of another chain and of the same chain.
   * - R9
     - A corridor with no logic but the bus leaves its east edge about 105 um from any spare cluster, and grid nodes
       dropped over macros leave row points 119 um from one.
     - low
     - Clusters in the corridor rows, and grid nodes on a macro or halo moved to the nearest legal row.
     - ``scripts/check_spares.py`` on the placed design, in CI, and on the routed design in ``make signoff``.
   * - S1
     - The plan gives no compensator equation, and the natural y = x + h·conj(x) with real h cannot produce
       -j0.0175 on both sides of DC, which a quadrature phase error needs.
     - high
     - Compensator equation with a cross branch (I into Q) and a direct branch (Q into Q), main path delayed by 3,
       and tones of both signs at bins 4f - 127.
     - ``test_compensator_equation``, ``test_measured_ratio_follows_image_model``,
       ``test_flat_quadrature_error_corrected_on_both_sides``. Bench runs fit and workload.
   * - S2
     - The first fit adds its correction to coefficients that the compensator does not hold, after power-up with
       arbitrary SRAM contents or after a core reset during a coefficient set.
     - high
     - The store is cleared after every core reset before any start is served, and every loop sends the 64 stored
       coefficients before its first sweep.
     - ``test_loop_stops_at_iteration_limit`` counts the alignment set. Bench runs resets, links and workload.
   * - S3
     - The rounding path prepared for the respin is not timed in the base, because the tie-low constant disables it
       in static timing analysis.
     - medium
     - An additional timing run of the base with ``round_enable`` set to 1 by case analysis, requiring 1 ns of
       setup slack at the slow corner.
     - ``report_round_path`` in the placement stage, with ``round_enable`` at 1 by case analysis, which placement
       repair also holds (run place-1). The same report on the routed database at both corners, with extracted
       parasitics, in the post-route repair stage, +1.212 ns slow and +5.354 ns fast (run eco-1, closure item C10); on the respin of
       route-7 without case analysis, +1.681 ns slow and +5.524 ns fast (``eco/respin_timing.tcl``).
   * - S4
     - A capture read from a chain that is not frozen can hang the register port.
     - medium
     - Such a read is acknowledged with 0. A freeze of a busy chain waits until the chain is idle, and a start clears
       the chain's freeze request.
     - Bench runs capture and regmap.
   * - S5
     - The macro stacks break the 100 um spare-cell limit, because the gaps between back-to-back macros have no rows.
     - low
     - Rows with spare clusters in the gaps between back-to-back macros. Every core point is measured, and only the
       centre bands of the two-port macros and the strips beside them are listed as misses.
     - ``scripts/check_spares.py``, in CI (run place-1g and later). The centre bands (131.2 um) and the strips beside
       them (115.4 um) fail the script and stand in the pending list, held there by ``scripts/listed.py`` (closure
       item C9).
   * - P1
     - Route-9's sign-off power has 1,108 bank registers on the free clock (5.25 mW of the 86.4 mW, mostly
       clock-pin power: ``macro_din`` 1.36, ``bank_data`` 1.28, ``macro_addr`` 0.32 and the result pipeline about
       1.2 mW), while the banks are idle in most cycles. Gating them naively fails in these cases. A gate opened
       only on the access leaves the output register shut at edge t + 3, when a read granted in cycle t stands at
       the macro outputs, so the fit unit takes a stale word. Without the memory enables in its enable, the memory
       enable stays high after an access and the macro repeats the write. Without the last valid bit, ``fb_rvalid`` stays
       high and the fit unit takes one read twice. A fit read and a lane write of one chain in consecutive cycles,
       or a register-port read refused by a lane write or a fit read, must not shut the gate that the holding
       access needs. A read followed at once by another read of the bank changes the macro output at edge
       t + 4, so an enable taken one stage late clocks the output register at the wrong edge. Write-through would change the output without a read. A core reset at
       time zero reaches gated registers in simulation only on a clock edge. A scan shift needs every gated
       register clocked.
     - medium
     - Six gates (result pipeline, one for each chain's bank pair, read returns) with ``scan_en`` as test enable,
       each open in every cycle in which one of its registers would change or must take data, and during core
       reset. The bank gates open on the requests of their chain (refused only while the same chain is held, so
       the gate is open anyway), on either bank's memory enable, and on ``fit_valid_2`` or ``reg_valid_2`` with
       the bank select for the output registers. Every valid bit is in its gate's enable. Each bank takes one
       access in a cycle, read or write, so write-through cannot occur and a macro output is read only in the
       cycle after it was taken. Capture reads and freeze do not pass through the banks. Output registers stay
       at the pins with no logic in front, and the function at the ports is unchanged.
     - Locked bench, all runs, on the gated RTL, the four-state check and the runs at three and five lanes (run
       power-1). Copies without the read-data term fail six bench runs on stale words, and copies without the last
       valid bits fail the workload, fit and links runs. Copies without the memory enables, or without the reset
       term, pass every run, because a repeated access writes or reads the same word and the bench's reset falls
       with an event. The bench therefore does not show those two terms, which matter for power and for a gated
       register that starts from a random state. The bench also passes on the synthesized netlist from three
       random starts and from all ones. Mutants and coverage equal those of release 1.0. Layout timing of the gate enables, the scan shift
       simulation and sign-off power of a layout with the gates, planned.

Closure items C1 to C10 of the routed design touch three findings. The read and write nets of the SRAM stacks (R5)
detour round the macros after placement, which is where closure items C1, C4 and C6 found the setup, slew and
capacitance misses of route-3 (``runs/correlation-1.rst``). Route-7 closed them at the floorplan: logic is kept out
of global placement south of the bank stacks, so bank control stands at the channel mouths, and setup is met at
sign-off (``runs/route-7.rst``). The rounding path (R6, S3) is item C10, with +1.681 ns on the respin of route-7
without case analysis (+1.708 ns on the respin of route-8). Route-8 closed clock-pin slew (C3), antennas (C7) and the corridor (C8) at their causes and lost setup at sign-off (-0.128 ns on bank control, C4) in the fix stage. Route-9 traced that loss to the fix stage's full route, which doubled the load of long nets without changing their length, and to its fanout repair, which counted antenna diodes as loads. The fix stage now repairs setup with 0.5 ns in hand by sizing, and a touch stage sizes the last electrical misses and reroutes only the nets it changes. Setup, slew and capacitance pass at sign-off (``runs/route-9.rst``). Item C1 was measured again on route-9 (``runs/correlation-2.rst``): with the read-mux nets buffered, the global-route estimate reads 0.586 ns pessimistic, from the gcell-sized guides of short nets, and stays a listed miss; an estimate that takes short nets from Steiner trees reads within 0.034 ns of sign-off and is the figure to judge at global route. The spare coverage of the two-port macros (R9, S5) is item C9, a listed miss.
