%%%%%%%%%%%%%%%%%%%%%%%%%%%%%
Bintulu-LDG Design Review
%%%%%%%%%%%%%%%%%%%%%%%%%%%%%

The architecture was worked through concrete cases before design began, and
each fault that could be shown is kept below with its fix and the test or run
that covers it. Rows R15 to R20 came from a second pass over the plan,
R21 and R22 from the first synthesis and from run sign2, and R23 from run
sign4c. Every fix is part of
the Bintulu-LDG Specification. A covering test marked open does not exist yet,
and a run that misses is marked with its figure.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - The filters alone delay each harmonic by about 72 sample periods at
       1 kHz, which turns H4 by 179 degrees and H7 by 223 degrees. Past 90
       degrees the LMS update grows for any step size.
     - A loop-phase offset for each tone, loaded by the host, is added to the
       correlator's reference. The update converges while the remaining error
       is within 60 degrees.
     - ``+test=adapt_delay``; model/ldg_adapt.py convergence run
   * - R2
     - major
     - With a whole-frame hand-off, channel 0 waits 520 cycles after its last
       bit and the accumulator port needs 336 more, about 860 cycles against
       the 640-cycle bound.
     - Each slot is handed over when complete, and the correlator and LMS
       finish one channel (about 110 cycles) before the next slot arrives.
     - RTL assertion on the bound in ``ldg_lms``; ``+test=workload``, figure
       ``bench_adapt_cycles`` (264 cycles)
   * - R3
     - critical
     - After reset the root gate is off, so ring loads, readback and BIST
       reach no macro, and the first start plays random tables.
     - The root gate is also enabled by a pending ring memory command, the
       clear sequence and BIST.
     - ``+test=memrw``; ``+test=bist``; ``+test=idle``
   * - R4
     - major
     - A BIST start while ``u_coef`` is busy falls inside the macro's
       one-cycle exclusion around ``A_BIST_EN``, and the DACs play March
       patterns.
     - BIST start mutes the outputs, halts the sequencers and keeps the macro
       enables low one cycle on each side of every BIST enable change. The
       host reloads afterwards.
     - ``+test=bist``
   * - R5
     - critical
     - A seventh-order loop with a 6-bit quantizer is stable only to about
       58 of 63 steps. A full-scale sine diverges, the 40-bit states wrap and
       the DAC plays noise until reset.
     - Full scale maps to the stable input range that the model derives for
       each order. The input saturates, states are clamped, and an overload
       detector clears, mutes and sets ``stat_fault``.
     - model/ntf_design.py stability run for orders 5 to 8;
       ``+test=workload``; ``+test=overload``
   * - R6
     - major
     - With every flip-flop scanned, a 0 shifted into a reset synchronizer
       resets its whole domain, and a flush reads back zeros.
     - With ``test_mode`` high every domain's reset comes straight from
       ``rst_n``.
     - scan shift simulation through every chain (passes on the placed trial
       netlist; the final netlist is open); ``+test=capture`` (reset bypass,
       ring and TDM flops on clk in test mode, return to functional mode)
   * - R7
     - major
     - ``rst_n`` falling just after a forwarded-clock edge clears the divider
       and codes at once, inside the DAC's hold time and with a short clock
       pulse.
     - The divider has no reset and starts by itself, and the output
       registers load the mute code synchronously at a launch edge.
     - ``+test=reset_mid`` with the code-timing assertion; four-state reset
       simulation on the synthesized netlist
   * - R8
     - major
     - Tap histories and LMS integrators power up random, so HB1 overloads
       the shapers and the first window end writes random terms.
     - A clear sequence zeroes histories, banks and integrators after every
       reset and BIST, and a start is refused until tables_valid is set.
     - gate-level runs from random starts; ``+test=collide`` (start before
       tables valid)
   * - R9
     - critical
     - Two 784 um macros abreast need 1,609 to 1,729 um of a 1,615 um north
       edge, so the placement is illegal.
     - The four 784 um macros stand in one column at the north-east in two
       pin-to-pin pairs, and only ``u_corr_acc`` shares the north edge
       (1,501 um).
     - floorplan check in CI; placed trial run
   * - R10
     - major
     - A 7.3 ns stage budget that leaves out clock-to-output, setup and OCV
       ends with -1.42 ns of slack, and a 5.29 ns macro read leaves no room
       for logic.
     - About 5.9 ns of logic per stage, and every SRAM wrapper registers its
       read data.
     - placed trial run, slow-corner timing with scan flip-flops, gates and
       OCV (misses by 1.76 ns after the clock tree, listed as pending)
   * - R11
     - major
     - Without a full-adder cell the design needs 40,000 to 49,000 cells, not
       31,000, and the core grows to about 1.69 mm.
     - The floorplan scripts are legal for cores of 1.6 to 1.8 mm, and
       ``NS_ORDER`` is set after the first synthesis.
     - first-synthesis cell count in the run records; floorplan check in CI
       (core side 1672 um)
   * - R12
     - minor
     - With the ADC clock 50 ppm off, a reference taken at the tone's last
       update lags by up to one sample, 169 degrees at H9 of 10 kHz.
     - The reference is the period-start phase plus the increment scaled by
       the elapsed cycles.
     - ``+test=adapt_ppm``
   * - R13
     - minor
     - An LMS write of the Q term between the tone engine's read and its
       full-word write-back is undone.
     - The tone engine writes back only the phase field under the bit mask.
     - ``+test=collide``
   * - R14
     - minor
     - A ``slgcp_1`` leaf gate driving a 40-bit register takes 0.85 ns, which
       with 5% OCV puts the insertion delay at about 3.55 ns against 3.5 ns.
     - Budget of 3.3 ns before derate, 0.5 ns for a leaf gate and buffer,
       leaf gates driving about six flip-flops unbuffered.
     - clock-tree insertion and skew on the first trees (3.28 ns insertion;
       skew 2.48 ns misses and is listed as pending)
   * - R15
     - major
     - A slot that arrives after the tone engine has written a tone back
       reads the next period's phase, 168.75 degrees off at H9 of 10 kHz.
       With asynchronous clocks the slot sweeps the period and the LMS
       diverges periodically.
     - The correlator takes one increment off the stored phase when the tone
       has already been written back in the current period.
     - ``+test=adapt_ppm`` (slot swept through the period)
   * - R16
     - critical
     - A restart after a stop or BIST begins the CIC at another integrator
       step, and the residue makes the last integrator grow and wrap, even
       with zero input.
     - Every start clears the CIC, shaper states, half-band and correlator
       pipelines, histories and banks, and restarts every rate counter.
       These states advance only in RUN.
     - ``+test=restart``
   * - R17
     - major
     - The first LMS update writes the term from its integrator alone, so a
       host-loaded term is replaced by zero or by a stale value.
     - A host write of a term also loads the matching integrator, and the
       clear at a start leaves the integrators alone.
     - ``+test=restart`` (host terms survive the first update)
   * - R18
     - major
     - With no defined window, a plain sum over 5.2 periods of the fundamental
       shows a false second harmonic near -29 dB, and the LMS injects it.
     - The window is 2^window_log2 periods of the fundamental, ended by its
       phase, with a Hann weight. The sums are sized for the longest window.
     - model/ldg_adapt.py leakage run with non-coherent tones and offset
       clocks; ``+test=adapt_ppm``
   * - R19
     - major
     - An asynchronous reset near a ``clk`` edge can disturb a macro word in
       its access window, and a host that was not told would keep playing it.
     - Every ``clk``-datapath reset and every BIST clears tables_valid, and the
       host reloads every table before setting it again.
     - ``+test=reset_mid``
   * - R20
     - minor
     - A TDM synchronizer behind the root gate sees an old toggle when the gate
       opens and copies a slot while the next one loads.
     - The slot synchronizer and edge detector run on the always-on branch,
       slots outside RUN are discarded, and accumulation starts at the first
       frame in RUN.
     - ``+test=restart`` (exact fresh runs after a stop and after BIST with
       the ADC running); the TDM receiver's unit bench (gaps in RUN, early
       frame sync)
   * - R21
     - major
     - The first synthesis counted about 95,000 logic cells at order 7, three
       times the estimate, with four shaper copies at 7,800 cells each. A
       single shared shaper sends channel 3's code to both DAC sides with one
       cycle to spare before the launch edge.
     - ``NS_ORDER`` is 5, and one shaper pipeline serves the four channels in
       four of its five slots with unchanged arithmetic. It is placed at the
       south-east corner between the two DAC bands.
     - tests/units/run_units.sh (every code of every order against the model);
       placed timing at the slow corner
   * - R22
     - major
     - In run sign2 the run controller's clear and run copies were loaded
       from next-state logic and drove units across the 1.7 mm core in one
       cycle (worst setup -5.37 ns, 734 endpoints). The ``clk_aon`` reset
       synchronizer released 240 reset pins through a buffer chain (recovery
       -0.70 ns), and the BIST controller drove the ten macros' BIST ports
       directly (address slew 3.59 ns).
     - Run control drives run, clear and the cycle count from plain
       flip-flops, and every unit registers them again. The wrappers register
       the BIST port and the arbiters the BIST hold. Every unit and wrapper
       releases its reset through a local stage. The datapath follows the
       state by one cycle, and RUN begins one cycle ahead of the launch edge,
       so codes and rates are unchanged.
     - ``+test=workload`` and every other bench run; tests/units (ctrl_run
       checks the run and clear flops against the state and the unit's cycle
       0 at DAC phase 0, ctrl_mbist the exclusion at the macro pins); timing
       of the next sign-off run
   * - R23
     - major
     - In run sign4c the comparison of the final netlist with the RTL left
       232 of 8,708 registers' next states unproved, all through 27 RTL
       registers that synthesis had removed. The two low sum bits of the
       carry-save products in the tone engine and correlator, and of the
       shaper's state sum, can never carry. The shaper's input sum and its
       integrator sums repeated their sign bits, and three correlator stage
       flags loaded exactly as their kept copies and were merged into them.
     - The RTL registers only the bits that carry information. Each
       integrator sum has its own width, and the correlator's stage flags
       carry the keep attribute as their copies do. Assertions in the shaper
       check the zero and repeated bits that its registers leave out.
     - sign-off rtl check of the next sign-off run; tests/units (every code
       of every order against the model, the assertions included);
       ``+test=workload`` and every other bench run
