%%%%%%%%%%%%%%%%%%%%%%%%%%%
Bintulu-LDG Specification
%%%%%%%%%%%%%%%%%%%%%%%%%%%

.. sectnum::
   :suffix: .

.. Section titles use '+' and ':' only, so that the two included chapters
   nest under sections 2.2 and 2.3. Both must use the same adornment for
   their titles and the same for each lower level.


Design overview
+++++++++++++++

Bintulu-LDG is a four-channel low-distortion generator back end for audio
analyzers on IHP SG13G2. It is one flat chip. The top ``ldg_chip`` holds the
68 pads and the core ``ldg_core``, and no partition is hardened. At the
planned size a flat run keeps timing, IR drop and the clock tree in one
analysis and needs no abstract across a partition edge.

The main clock ``clk`` runs at 122.88 MHz (8.138 ns). One sample period of
192 kS/s is exactly 640 cycles, and one DAC code period of 24.576 MS/s is
exactly 5 cycles. All datapath logic runs on ``clk`` with clock enables and
clock gates. Only the TDM receiver and the register ring have clocks of their
own.

Each channel's tone engine sums a fundamental and eight injection terms at
harmonics two to nine into a 24-bit sample. Two half-band stages and a
fifth-order CIC interpolate by 128, and the noise shaper turns every sample
into a 6-bit code for the external DAC. The analyzer's ADC returns its
samples on a TDM input. A correlator accumulates I and Q against every tone,
and after each correlation window the LMS updater adjusts the injection terms,
which closes the adaptation loop through the analog path. The table below
gives the rate at each point of the chain of one channel.

=====================  ===========================  ====================
Stage                  Output                       ``clk`` cycles
=====================  ===========================  ====================
tone engine            24-bit sample, 192 kS/s      640
HB1 (x2)               384 kS/s                     320
HB2 (x2)               768 kS/s                     160
CIC5 (x32)             24.576 MS/s                  5
noise shaper           6-bit code, 24.576 MS/s      5
TDM slot               24-bit ADC sample, 192 kS/s  640
LMS update             one per window               2^window_log2 periods
                                                    of the fundamental
=====================  ===========================  ====================

The pins, the ring protocol, the registers and the outcome of concurrent
requests are given in the Bintulu-LDG Interface document. This document gives
the architecture, its budgets and its physical design.


Units
+++++

Unit list
:::::::::

Each unit is one module in its own file. The table below lists the units with
their copies and clock branches. The ``clk_aon`` branch runs always, and
``clk_run`` is the output of the root clock gate (section 5).

==================  ======  ==================  =========================================================
Module              Copies  Clock               Function
==================  ======  ==================  =========================================================
``ldg_shaper``      1       clk_run             four channels on one five-stage loop pipeline, order
                                                ``NS_ORDER`` (5 to 8 accepted), 40-bit states, 6-bit
                                                quantizer, one code per channel every 5 cycles
``ldg_tone``        1       clk_run             36 tones per sample period, 48-bit phase, quarter-wave
                                                table with slope and curvature
``ldg_hb_lane``     4       clk_run             HB1 and HB2 polyphase MAC on the lane's history memory
``ldg_hb_seq``      1       clk_run             shared coefficient reads and tap addresses of all lanes
``ldg_cic``         4       clk_run             fifth order, rate 32, differential delay 1
``ldg_dac_out``     2       clk_aon             output registers near each pad side, mute, forwarded clock
``ldg_tdm_rx``      1       tdm_bclk, clk_aon   four 32-bit slots, 24-bit samples, slot hand-off
``ldg_corr``        1       clk_run             I and Q sums for 4 channels x 9 tones, Hann weight
``ldg_lms``         1       clk_run             injection-term update after each window
``ldg_ring``        1       ring_clk, clk_aon   80-bit frame register, command hand-off, register file
``ldg_run_ctrl``    1       clk_aon             IDLE, CLEAR, RUN and BIST states, clear sequence
``ldg_mem_arb``     10      clk_run             fixed-priority arbiter, one for each macro
``ldg_mbist``       1       clk_run             March C- on every macro through its BIST port
``ldg_clkrst``      1       all                 test clock muxes, root gate, reset and trigger
                                                synchronizers, DAC divider
==================  ======  ==================  =========================================================

Wrappers hold every macro and special cell. ``ldg_sram_256x64``,
``ldg_sram_64x64``, ``ldg_sram_256x32`` and ``ldg_sram_256x48`` each hold one
``RM_IHPSG13_1P_<words>x<bits>_c2_bm_bist`` macro with ``A_DLY`` tied to 1,
bring its BIST port out and register its read data. ``ldg_icg`` wraps
``sg13g2_slgcp_1``, ``ldg_sync`` a two-flip-flop synchronizer and
``ldg_clkmux`` the test clock multiplexer. ``ldg_reset_stage`` is the local
reset release of each unit and wrapper. The package ``ldg_pkg`` holds
``NS_ORDER``, and the generated package ``ldg_coef_pkg`` holds the shaper
coefficients for each order.

Sample-path arithmetic
::::::::::::::::::::::

.. include:: datapath.rst

Adaptation arithmetic
:::::::::::::::::::::

.. include:: adaptation.rst


Memories
++++++++

All ten macros are single-port IHP macros with bit masks and a BIST port. The
table below gives each instance, its macro size and its users in order of
priority at its arbiter.

==================  ========  =================  ===========================================
Instance            Macro     Size (um)          Users, highest priority first
==================  ========  =================  ===========================================
``u_tone_sine``     256x64    784.48 x 118.78    tone engine, ring
``u_corr_sine``     256x64    784.48 x 118.78    correlator, ring
``u_tone_param``    64x64     784.48 x 64.36     tone engine, correlator, LMS, ring
``u_tone_state``    64x64     784.48 x 64.36     tone engine, correlator, LMS, ring
``u_hist0`` to 3    256x32    416.64 x 118.78    own lane, clear sequence, ring
``u_coef``          256x32    416.64 x 118.78    HB sequencer, ring
``u_corr_acc``      256x48    596.48 x 118.78    correlator, LMS, clear sequence, ring
==================  ========  =================  ===========================================

The macros cover 0.606 mm2 (2 x 93,181 + 2 x 50,489 + 5 x 49,489 +
70,850 um2).

Each user holds its request and its fields stable until the arbiter grants
it, and the grant comes in the cycle of the request when no higher user
requests. Read data returns two cycles after the grant, because the wrapper
registers the macro output, and no logic follows a macro output in the cycle
of the read. A write changes only the bits whose mask bit is set. The tone
engine writes back only the phase field, and the LMS writes only the term
fields, so neither can undo the other's write. A ring write to target 0 is
granted only in a cycle in which both sine arbiters grant it, so the two
tables always hold the same contents. A ring write of an injection term and
the LMS update of the same tone are atomic with respect to each other, as the
Bintulu-LDG Interface, section 10, requires.

Word maps
:::::::::

The word maps below are also given, for the host, in the Bintulu-LDG
Interface, section 3.8.

.. include:: interface.rst
   :start-after: .. word-maps-begin
   :end-before: .. word-maps-end

Contents and the clear sequence
:::::::::::::::::::::::::::::::

Macro contents are random at power-up. The sine tables, the coefficients, the
tone parameters and the tone state are the host's to load. The tap histories,
the correlator banks and the LMS integrators are zeroed by the clear sequence
of ``ldg_run_ctrl``. It lasts 256 cycles and steps one address a cycle from 0
to 255. It writes zero to every word of ``u_hist0`` to ``u_hist3`` and to
words 0 to 143 of ``u_corr_acc``. After a reset of the ``clk`` datapath and
after BIST it also zeroes words 144 to 207, the LMS integrators. At a start
it leaves the integrators as they are, because they carry the host's terms
(section 14.3).

The generator refuses to start until the host sets CONTROL.tables_valid.
Every reset of the ``clk`` datapath and every BIST run clears it, so the host
reloads all tables and parameters after each (section 14.5).


Sample-period schedule and memory budgets
+++++++++++++++++++++++++++++++++++++++++

Schedule
::::::::

Cycle 0 of every sample period has DAC phase 0, because the datapath begins a
run at a launch edge and 640 = 128 x 5. The tone engine issues tone t at
cycle 4t, so the 36 tones take cycles 0 to 143. It writes back the advanced phase of tone
t at the fixed cycle 4t + ``TONE_WB``, given with the tone-engine arithmetic.
Each lane spends 128 MAC cycles on HB1 and 2 x 32 on HB2 for every input
sample, 192 cycles in all, reading one coefficient a cycle that all four
lanes share. The five CIC integrators update once per 5 cycles, one a cycle,
and the shaper is a loop of five single-cycle stages that closes in one code
period. The TDM slots arrive every 160 cycles at a position that drifts
through the period, because the ADC clock is asynchronous.

Run enables at the units
::::::::::::::::::::::::

The run controller sits with the clock and reset block at the west edge, and
the units it enables are spread over a core 1.7 mm wide. Its run, clear and
cycle-count outputs therefore come straight from its own flip-flops, and every
receiver registers them again on arrival, so no enable crosses the die within
one cycle. The BIST controller's port and hold registers are treated the same
way at the ten SRAM wrappers and the ten arbiters. The table below lists the
receiving registers.

=====================  ==================  ==========================================
Signal                 Source register     Registered again in
=====================  ==================  ==========================================
run                    ``run_early_q``     tone engine, filter sequencer, four lanes,
                                           four CICs, shaper, correlator, LMS, TDM
                                           receiver
clear                  ``clear_early_q``   the same units but LMS and TDM receiver
cycle count            ``cyc_q``           tone engine, four CICs, shaper, correlator
BIST enable, enables,  ``ldg_mbist`` port  each of the ten SRAM wrappers
address, data          registers
BIST hold              ``hold_q``          each of the ten arbiters
=====================  ==================  ==========================================

Every receiving register carries the keep attribute on its declaration and on
its always block, because the SystemVerilog front end of synthesis attaches
it to the flip-flop only from the block. Synthesis then keeps one copy per
receiver. The datapath follows the run
controller's state by exactly one cycle. The run controller therefore enters
RUN one cycle before a launch edge, directly from CLEAR when the clear
sequence ends in that cycle and from ALIGN otherwise, and the datapath starts
at that launch edge. A stop or a BIST start reaches the datapath one
cycle after the state leaves RUN, so the datapath runs one cycle more than
the state. The run controller's mute register also follows the state by one
cycle, as ``stat_run`` does, so the outputs are muted from the first launch
edge after the edge at which ``stat_run`` falls (Bintulu-LDG Interface,
section 5). BIST accesses reach the macros one cycle later, and the hold of
the functional ports moves with them, so the macro enables are still held
low for one cycle on each side of every change of ``A_BIST_EN``
(Bintulu-LDG Interface, section 5).

Memory budgets
::::::::::::::

No macro port may be busy for more than three quarters of any sample period
(480 of 640 cycles), the one that ends a correlation window included. The
ring uses only cycles that no other user requests, so it is left out. The
table below counts the accesses of the busiest period.

==================  ===================================================  ========  =======
Memory              Accesses in the busiest sample period                Cycles    Share
==================  ===================================================  ========  =======
``u_tone_sine``     tone engine, 4 fundamentals x 1 + 32 harmonics x 2   68        10.6%
``u_corr_sine``     correlator, 36 tones x sin and cos, 4 window         76        11.9%
                    weights
``u_tone_param``    tone engine 36, correlator increments 36, LMS 32     104       16.3%
``u_tone_state``    tone engine 36 reads and 36 write-backs,             176       27.5%
                    correlator phases 36 and offsets 36, LMS 32
``u_hist0`` to 3    lane, 128 + 64 reads, 1 HB1 and 2 HB2 writes         195       30.5%
``u_coef``          HB sequencer, 192 reads                              192       30.0%
``u_corr_acc``      correlator 4 slots x 18 read-modify-writes (144),    336       52.5%
                    LMS 64 bank reads and 64 integrator updates (192)
==================  ===================================================  ========  =======

The window weights are counted in case the correlator reads them from the
reference table. With an ADC clock above nominal, a period can receive a
fifth slot, and ``u_corr_acc`` then reaches 336 + 36 = 372 cycles (58%). The
largest share therefore stays under the 75% limit with 108 cycles to spare.

Adaptation-loop budget
::::::::::::::::::::::

From the hand-off of a channel's last slot in a window to that channel's last
updated injection term, at most 640 cycles may pass. Each slot is handed over
when its 24th bit is in, and the correlator and the LMS work one channel at a
time. One channel needs 18 accumulator read-modify-writes (36 accesses), 16
bank reads, 16 integrator read-modify-writes (32 accesses) and 16 masked term
writes, about 110 cycles with the synchronizer, read latency and arbitration.
Slots arrive 160 cycles apart (32 bit clocks of 40.69 ns), so one channel's
update ends before the next slot arrives, and the bound holds with about 530
cycles to spare. The correlator switches banks at the window boundary, so the
next window accumulates while the LMS reads the finished one. ADAPT_LATENCY
records the latency, and an RTL assertion fails above 640 cycles.

The throughput goals follow from the schedule. The workload run reports one
code every 5 cycles (``bench_code_cycles`` at most 5) and the adaptation
latency (``bench_adapt_cycles`` at most 640).


Clocks and crossings
++++++++++++++++++++

Clocks
::::::

Three clocks enter the chip, each asynchronous to the others. The table below
gives the clocks and their branches.

======================  ============  ==========  ==========================================
Clock                   Source        Period      Logic
======================  ============  ==========  ==========================================
``clk`` (``clk_aon``)   pad           8.138 ns    ring ``clk`` side, register file, run
                                                  control, DAC divider and output registers,
                                                  TDM hand-off synchronizer, reset and
                                                  trigger synchronizers, status
``clk_run``             ``u_cg_run``  8.138 ns    tone engine, filters, CIC, shapers,
                                                  correlator, LMS, BIST, all ten macros,
                                                  arbiters, clear sequence
``tdm_bclk``            pad           40.69 ns    TDM shift register, slot holding register
``ring_clk``            pad           50.0 ns     ring shift register, frame latch, response
                                                  load
``dac_clk_e``, ``_s``   ``clk`` / 5   40.69 ns    forwarded to the DAC, generated on the
                                                  output ports
======================  ============  ==========  ==========================================

The root gate ``u_cg_run`` stops the whole datapath when the generator is
idle. Its enable is registered on ``clk_aon`` and is high while the generator
runs, during the clear sequence, during BIST and while a ring command to a
macro is pending. Datapath state advances only in RUN, through clock enables,
so a ring command that opens the gate moves no sequencer, filter or shaper.
With the gate closed, the standard-cell idle power, with outputs muted and
the ring live, must stay within 15% of the full-load figure.

Crossings
:::::::::

Every crossing uses one of two schemes. Data is held in a register while a
toggle crosses through ``ldg_sync``, and the far side copies the held data on
the toggle's edge (a qualified crossing). Single levels pass through
``ldg_sync`` alone. The table below lists each crossing.

=======================  =========  ==========  ================================================
Crossing                 From       To          Scheme
=======================  =========  ==========  ================================================
ring command             ring_clk   clk_aon     80-bit frame latch held, request toggle
ring response            clk_aon    ring_clk    80-bit response register held, acknowledge
                                                toggle, load at an edge with ``ring_sel`` low
ring overrun event       ring_clk   clk_aon     event toggle to STATUS.ring_overrun
TDM slot                 tdm_bclk   clk_aon     24-bit sample and slot number held, toggle,
                                                edge detector on ``clk_aon``
``rst_n``                pad        each        asserted asynchronously, released through
                                                ``ldg_sync`` in each domain
tdm_reset                clk_aon    tdm_bclk    asserted asynchronously, released through
                                                ``ldg_sync`` on ``tdm_bclk``
``trig``                 pad        clk_aon     ``ldg_sync`` and rising-edge detector
``stat_run``,            clk_aon    pad         flip-flop to pad, read asynchronously
``stat_fault``
DAC codes                clk        dac_clk     same source, launch edge and multicycle
                                                (section 12)
=======================  =========  ==========  ================================================

Held data is stable from before its toggle flips until the next transfer, and
the far side copies it two to four destination cycles after the flip. Each
held-data path is therefore bounded by a maximum delay of one destination
period, with the hold check removed, in a written exception. A TDM slot is
held for at least the eight ignored bit clocks (325.5 ns, 40 cycles), against
a copy at most four cycles after its toggle.

Ring command budget
:::::::::::::::::::

The Bintulu-LDG Interface, section 3.3, requires every response to be loaded
within 16 edges of ``ring_clk`` from the frame end edge, the frame end edge
counted as the first. The 16th edge comes 15 periods (750 ns) after the frame
end. The acknowledge needs up to four ``ring_clk`` edges (three through the
synchronizer and one to load), so it must flip no later than 550 ns after the
frame end. The request needs up to four ``clk`` cycles (32.6 ns) to cross and
be copied. The ``clk`` side therefore has (550 - 32.6) / 8.138 = 63.6, so 63
cycles, from the copy of the frame to the flip of the acknowledge, including
any wait at a memory arbiter. At ``u_corr_acc`` the correlator and the LMS
together can request the port for up to 84 cycles in a row at a window end
(36 accesses for a slot and 48 for a channel update), so they must leave the
ring a free cycle within this budget.


Resets
++++++

The chip has one reset pin, ``rst_n``, and two soft resets written through
COMMAND, dp_reset for the ``clk`` datapath and tdm_reset for the TDM receiver.
``rst_n`` is asserted asynchronously and released synchronously in each
domain, and each domain leaves reset two or three edges of its own clock after
``rst_n`` rises. Inside the ``clk`` domain every unit and every SRAM wrapper
then releases its own registers through a local stage (``ldg_reset_stage``),
one flip-flop on the unit's clock that is cleared with the incoming reset and
set at the next edge. The release net then stays inside the unit, and no
buffer tree carries a deassertion across the die. The units of the
``clk_aon`` branch are released within 4 x 8.138 = 32.6 ns, before the ring
domain (up to 150 ns), so the ``clk`` side is ready before the first frame
can end. The clear sequence then takes 256 cycles (2.08 us) before memory
commands are accepted. The Bintulu-LDG Interface, section 9, gives what each
reset clears.

No reset disturbs the DAC pins. The DAC divider and the forwarded-clock
flip-flops have no reset, and the output
registers load the mute code synchronously at a launch edge while the
datapath is in reset. No port accepts a transfer while the logic behind it is
in reset. With ``test_mode`` high, every domain's reset comes straight from
``rst_n``, past the synchronizers and the local stages alike, so a scan shift
through either cannot reset a domain or a unit.

The minimum lengths follow from the clocks and handshakes that each reset
must clear. The table below gives them.

=============  =====================  =====================================================
Reset          Minimum                Derivation
=============  =====================  =====================================================
``rst_n``      200 ns, all clocks     four periods of the slowest clock (``ring_clk``,
               running                4 x 50 ns), which cover 4.9 ``tdm_bclk`` periods and
                                      24.6 ``clk`` cycles, so at least four launch edges
                                      for the mute load and several edges at both ends of
                                      every toggle crossing
dp_reset       16 ``clk`` cycles,     130.2 ns covers three launch edges (40.69 ns apart)
               self-timed             and the three-cycle toggle synchronizers
tdm_reset      16 ``clk`` cycles,     130.2 ns covers three ``tdm_bclk`` periods (122.1 ns),
               self-timed             so the bit-clock side sees the reset at several of
                                      its own edges
=============  =====================  =====================================================

An asynchronous reset can fall inside the setup and hold window of a macro
access, and static timing does not cover it. Every reset of the ``clk``
datapath therefore invalidates all macro contents, as BIST does (section
14.5).


Modes
+++++

Four modes are selected by case analysis, and each has its own constraint
file. The table below gives the case values and clocks.

=========  =============  ===========  ===========  =======================================
Mode       ``test_mode``  ``scan_en``  BIST         Clocks
=========  =============  ===========  ===========  =======================================
func       0              0            0            clk 8.138 ns, tdm_bclk 40.69 ns,
                                                    ring_clk 50 ns, dac_clk_e and _s
shift      1              1            0            clk only, 40 ns (25 MHz)
capture    1              0            0            clk only, 8.138 ns
bist       0              0            1            as in func
=========  =============  ===========  ===========  =======================================

With ``test_mode`` high, the two ``ldg_clkmux`` cells clock the TDM and ring
domains from ``clk``, so every flip-flop is on one scan clock. Every clock
gate is an ``sg13g2_slgcp_1`` whose test enable is driven by ``scan_en``, so
all flip-flops shift. The DAC clocks are generated only in func and bist.


Pins and pads
+++++++++++++

The die is square, with a seal ring, fill and 68 pads, 17 on each side. The
pad cells are 80 um wide and 180 um deep, so a side needs 17 x 80 + 2 x 180 =
1,720 um, which is less than any legal die (section 9). The die is therefore
set by the core. The table below gives the pads of each side.

======  =================================================  ==========  ==========
Side    Signal pads                                        Core        I/O supply
======  =================================================  ==========  ==========
east    ``dac0_d[5:0]``, ``dac1_d[5:0]``, ``dac_clk_e``    1 VDD,      1 IOVDD,
        (13)                                               1 VSS       1 IOVSS
south   ``dac2_d[5:0]``, ``dac3_d[5:0]``, ``dac_clk_s``    1 VDD,      1 IOVDD,
        (13)                                               1 VSS       1 IOVSS
west    ``clk``, ``rst_n``, ``trig``, ``tdm_bclk``,        2 VDD,      1 IOVDD,
        ``tdm_fs``, ``tdm_sd``, ``ring_clk``,              3 VSS       1 IOVSS
        ``ring_sel``, ``ring_din``, ``ring_dout`` (10)
north   ``test_mode``, ``scan_en``, ``scan_in[3:0]``,      2 VDD,      1 IOVDD,
        ``scan_out[3:0]``, ``stat_run``, ``stat_fault``    1 VSS       1 IOVSS
        (12)
======  =================================================  ==========  ==========

The pad cells and the timing budget of every port are given in the
Bintulu-LDG Interface, section 1, and the position of every pad in the
Bintulu-LDG Integration Notes, section 1.2. The ``clk`` pad is the ninth of
17 on the west side, at its middle. On the west, north and south sides the
pads stand at an even pitch of about 106.7 um between the corner cells
(1,814 um / 17). On the east side the 13 DAC pads stand at 91 um pitch below
the macro column, facing the east band, and the four supply pads share the
632 um above it at about 158 um pitch. The twelve core supply pads are
spread over all four sides and feed the core ring.

Every input uses ``sg13g2_IOPadIn``. The kit's output pads come in drives of
4, 16 and 30 mA, and its pad libraries give every output pad pin a slew limit
of 1.2 ns. The table below gives the pad that serves each output and its
slew at the board load at the slow corner (1.08 V core, 3.0 V pad supply,
125 C), from the kit's pad Liberty. Sign-off's slew report of run sign8
reads the same figures at the pad pins.

==================================  =======  ========================  ===============
Outputs                             Load     Pad cell                  Slew, rise /
                                                                       fall
==================================  =======  ========================  ===============
``dac0_d`` to ``dac3_d``,           10 pF    ``sg13g2_IOPadOut30mA``   2.44 / 2.55 ns
``dac_clk_e``, ``dac_clk_s``,
``ring_dout``
``scan_out[3:0]``, ``stat_run``,    5 pF     ``sg13g2_IOPadOut4mA``    7.22 / 6.79 ns
``stat_fault``
==================================  =======  ========================  ===============

At 5 pF and the slow corner no drive of the kit meets 1.2 ns. The 16 mA pad
gives 2.08 / 2.02 ns and the 30 mA pad 1.55 / 1.85 ns, which is the nearest.
The 10 pF and 5 pF loads also exceed the maximum capacitance of every output
pad pin in the slow library (0.66 pF at 4 mA, 2.10 pF at 16 mA, 2.63 pF at
30 mA). The pad pins therefore stand in the sign-off configuration as board
loads, timed within the pads' delay tables, and their slew is an open item.

Floorplan
+++++++++

Core size
:::::::::

The core is square and sized for 52% starting utilization, counting the
standard cells and the macros over the core area:

.. math::

   s_\mathrm{core} = \sqrt{\frac{A_\mathrm{macro} + A_\mathrm{cells}}{0.52}},
   \qquad A_\mathrm{macro} = 0.606\ \mathrm{mm^2}

Here A_cells is the standard-cell area of the synthesized netlist with its
scan flip-flops. It is fixed at RTL freeze from that netlist, and the outline
then stays. The frozen netlist holds 0.874 mm2 of cells, so the core side is
sqrt(1.480 / 0.52) = 1.687 mm, which the flow settings fix as
``LDG_CORE_SIDE`` (1,686.70 um). The core then snaps up to whole sites across
and whole rows upwards. The table below derives the outline.

=====================  ===================================  ==============
Item                   Derivation                           Result
=====================  ===================================  ==============
core width             3,514 sites of 0.48 um               1,686.72 um
core height            447 rows of 3.78 um                  1,689.66 um
starting utilization   1.480 mm2 / (1,686.72 x 1,689.66)    51.91%
=====================  ===================================  ==============

The first synthesis counted far more cells than the requirements' estimate of
about 31,000, because the kit has no full-adder cell, and ``NS_ORDER`` was
set to 5 to come nearest it. The floorplan scripts stay legal for every core
from 1.6 to 1.8 mm, and the floorplan check holds the outline to that range.
The netlist of run sign8, with both RTL changes made after the freeze
(section 9.3), holds 62,389 cells of 0.900 mm2 when it is read into the
floorplan and starts at 52.82% in the same outline. The floorplan check
accepts 52% +/- 1%.

Die
:::

The die adds a margin of the same build-up on every side, from the die edge
inwards. The table below derives it.

=============================  =======================================  ==========
Part                           Derivation                               Width
=============================  =======================================  ==========
seal margin                    kit seal ring at 25.0 to 36.4 um and     140 um
                               70 um bond pads at 70 to 140 um
pad cells                      pad depth                                180 um
clearance to the core          core ring (4.5 + 10 + 5 + 10 = 29.5 um)  60 um
                               and at least 30.5 um to the pads
core offset, across            380 um, up to 792 sites of 0.48 um       380.16 um
core offset, upwards           380 um, up to 101 rows of 3.78 um        381.78 um
=============================  =======================================  ==========

The die side is the larger of 1,686.72 + 2 x 380.16 = 2,447.04 um and
1,689.66 + 2 x 381.78 = 2,453.22 um, rounded up to a whole micron, so
2,454 um. The core's lower-left corner is at (380.16, 381.78), and the
margins on the east and north are 387.12 and 382.56 um. The routed chip of
run sign8 leaves 30.66 um (west), 32.28 um (south), 33.06 um (north) and
37.62 um (east) between the core ring and the pad cells.

RTL freeze
::::::::::

The RTL is frozen at commit c4b1289. Its synthesized netlist, with scan
flip-flops, is summarized in the table below, together with the outline that
52% starting utilization sets. The flow settings fix this outline
(``LDG_CORE_SIDE``), so later netlists no longer resize the core. A later
change of the RTL needs a reason from a timing or sign-off report, a review
finding or a failing test. Two such changes followed, each for a sign-off
timing report. In the first, the BIST compares the wrappers' read registers
instead of the macro outputs, as the Test section describes. The second
answers run sign2, whose worst setup path at the slow corner (-5.37 ns, 734
failing endpoints) ran from the run controller's state copies through the
clear-enable logic to the clear copies in ``ldg_core``, which fed units
across the whole core in one cycle, and whose worst recovery path (-0.70 ns)
ran from the ``clk_aon`` reset synchronizer through a chain of buffers to 240
reset pins. Run, clear, cycle count, BIST port and BIST hold are now
registered at every receiver (section 4.2), and every unit releases its
reset through a local stage (section 6). The outline stays as frozen.

========================================  ===========================
Item                                      Value
========================================  ===========================
Standard cells (synthesis, with scan)     58,888
Standard-cell area                        0.874 mm2
Macro area (ten SRAMs)                    0.606 mm2
Core                                      1,686.72 x 1,689.66 um
Starting utilization                      51.91%
Die                                       2,454 x 2,454 um
========================================  ===========================

In the routed chip of run sign8 the standard cells, with the clock tree,
hold buffers, timing repair and antenna diodes, number 82,652 and cover
1.346 mm2, against 0.900 mm2 as synthesized. With the macros they fill
(1.346 + 0.606) / 2.850 = 68.5% of the core.

Macros
::::::

The macros follow the data flow from the west and north to the east and
south. Two 784 um macros abreast need 2 x 784.48 + 3 x 40 = 1,689 um with
halos, more than the core is wide, so the four 784 um macros stand in one
column at the north-east, in two pairs. Each pair faces pin to pin across a
100 um logic channel, so the users of both macros sit between them, and the
pairs stand 40 um apart back to back. The column stands two halos (80 um) off
the east edge of the core, so that the nets of its channels can also leave
eastwards. Only ``u_corr_acc`` shares the north edge with it, two halos off
the west edge, which leaves 1,686.72 - 80 - 596.48 - 784.48 - 80 = 145.6 um
between the two. The macro plan takes the smaller core side (1,686.72 um) for
both axes, so the north macros end 2.94 um below the top of the core. The
table below gives the placement in die coordinates, as the macro script placed
it in run sign8.

================  ========  ====================  ======  ===========  ==================================
Instance          Macro     Lower-left (um)       Orient  Pins face    Position
================  ========  ====================  ======  ===========  ==================================
``u_tone_param``  64x64     (1,202.40, 2,004.14)  R0      south        top of the column
``u_tone_state``  64x64     (1,202.40, 1,839.78)  MX      north        100 um below ``u_tone_param``
``u_corr_sine``   256x64    (1,202.40, 1,681.00)  R0      south        40 um below ``u_tone_state``
``u_tone_sine``   256x64    (1,202.40, 1,462.22)  MX      north        100 um below ``u_corr_sine``
``u_corr_acc``    256x48    (460.32, 1,949.72)    R0      south        north edge, 80 um off the west
``u_coef``        256x32    (706.08, 1,285.14)    R0      south        60 um above the core centre
``u_hist0``       256x32    (1,350.72, 1,263.44)  R0      south        80 um below the column, about
                                                                       300 um off the east edge
``u_hist1``       256x32    (1,350.72, 1,044.66)  MX      north        100 um below ``u_hist0``
``u_hist2``       256x32    (664.32, 916.81)      R0      south        100 um above ``u_hist3``, 143 um
                                                                       west of the centre
``u_hist3``       256x32    (664.32, 698.04)      MX      north        0.1875 of the side above the
                                                                       bottom edge
================  ========  ====================  ======  ===========  ==================================

Every macro keeps a 40 um halo, in which rows are cut and the placer is
blocked. Between the halos of a pin-to-pin pair 20 um of rows remain, open
only at the ends of the 417 or 785 um edge. The global placer is kept out of
them by a blockage that is taken away once it has finished, so that the
clock tree's buffers for the memories' clock pins and the repair's buffers
find room there (run sign4a). Each macro has its pins on its bottom edge on
Metal2, so R0 faces them south and MX north. No macro stands in front of the
west pads, so the clock pad reaches the core directly. Macro, pin and pad
placement are scripts that find objects by name query. The floorplan check in
CI holds the placed design to the utilization, halos, pin sides, macro
orientations and routing layers given here.

Logic placement
:::::::::::::::

The logic is placed by the global placer around the fixed macros, and only
the root clock gate is fixed (section 10). The table below gives where the
larger units of run sign8 ended, as the mean position of their cells in die
coordinates, with the core centre at (1,224, 1,227). A unit's cells include
the buffers that the repair placed in its hierarchy.

======================  =======  ===============  ==========================================
Unit                    Cells    Mean (um)        Region
======================  =======  ===============  ==========================================
``u_corr``              15,266   (729, 1,430)     north-west, below ``u_corr_acc``
``u_lms``               4,341    (856, 1,640)     north-west, between the correlator and
                                                  ``u_corr_acc``
``u_tdm_rx``            250      (438, 1,489)     west edge, at the TDM pads
``u_tone``              8,256    (1,817, 1,068)   east strip beside ``u_hist0`` and ``u_hist1``
``u_ring``              2,996    (1,245, 1,434)   north of the centre, below the column
``u_run_ctrl``          435      (985, 1,422)     north-west of the centre
``u_hb_seq``            502      (1,182, 882)     below the centre
lanes 0 and 1           4,891,   (1,325, 811),    east band, below ``u_hist1``
                        4,889    (1,380, 599)
lanes 2 and 3           4,878,   (488, 954),      south-west, west of ``u_hist2`` and
                        4,858    (553, 597)       ``u_hist3``
CIC 0 and 1             2,259,   (1,488, 676),    south-east
                        2,224    (1,482, 518)
CIC 2 and 3             2,208,   (756, 428),      south edge
                        2,250    (924, 536)
``u_shaper``            7,666    (1,846, 585)     south-east corner, between the DAC pads
======================  =======  ===============  ==========================================

The plan put the tone engine and the LMS at the north-east with the column.
The placer put the tone engine in the east strip below the column, and the LMS
beside the correlator, whose accumulator memory both use.


Clock tree
++++++++++

The ``clk`` pad is the ninth pad of the west side, at its middle. A trunk at
twice the minimum width and twice the minimum spacing runs from the pad to
the root gate ``u_cg_run``, which stands fixed at the core centre,
(1,223.52, 1,224.72) in die coordinates. The trunk is the three nets from the
pad through two ``sg13g2_buf_16`` of the tree builder to the root gate's
clock pin, and is found by tracing back from that pin. It spans the 903 um
from the pad cell's inner edge (x = 320 um) to the root gate. The insertion
delay from the pad must be at most 3.5 ns at the slow corner with the 5%
derate, and skew in the main domain, macro clock pins included, at most
0.6 ns. The table below gives the planned budget.

=========================================  ========
Segment                                    Delay
=========================================  ========
pad                                        0.3 ns
trunk to the core centre                   0.5 ns
root gate ``u_cg_run``                     0.4 ns
tree, five levels of fanout 8 at 0.32 ns   1.6 ns
leaf gate with its buffer                  0.5 ns
total before derate                        3.3 ns
total with 5% derate (3.3 x 1.05)          3.47 ns
=========================================  ========

Five levels of fanout 8, the kit's Liberty limit, reach 8^5 = 32,768 sinks.
A leaf gate ``sg13g2_slgcp_1`` driving a 40-bit register takes about 0.85 ns,
more than its 0.5 ns share, and the clock-pin slew limit of 150 ps at the
typical corner binds harder still. With six flip-flops a gate gave up to
227 ps at its pins, and with three up to 153 ps, so every leaf gate drives at
most three flip-flops (``LEAF_GATE_FLOPS``).

The tree is built in four steps. At placement the clock gates of synthesis
are split into leaf gates of at most three flip-flops each (in run sign8, 189
gates gave 2,970 more copies), and the 296 clock pins of the always-on branch
are put on one ``sg13g2_buf_16`` beside the root gate, so that both branches
leave the trunk at the same point. Before the tree, ``flow/clock_leaves.tcl``
puts a copy of a leaf gate beside every flip-flop more than 100 um from the
rest of its group (80 copies), feeds the ring and TDM test clock muxes from
the pad net, and keeps the tree builder off the leaf-gate nets, so that each
leaf gate drives its flip-flops directly. The tree builder then clusters up to
8 sinks within 60 um, puts a buffer at least every 400 um and builds the tree
down to the clock pins themselves, macros and leaf gates included, with no
insertion-delay target. After it, ``flow/cts.tcl`` gives the trunk its rule,
moves every flip-flop or leaf gate more than 80 um from its driver to a sink
cluster within 60 um or behind a ``sg13g2_buf_8`` of its own beside the
driver, and balances the branches. A tree buffer whose pins arrive before a
window of 0.35 ns that ends at the latest clock pin gets a delay cell ahead of
it, first on the functional branches and then with ``test_mode`` high on the
ring and TDM branches. The window is well inside the 0.6 ns limit, because
the delay cells come in coarse steps and routing moves the arrivals again.
Hold is repaired with ``test_mode`` high before the usual repair, except from
the ring and TDM inputs, which the tester changes 0.4 of a period after clk.
On the guides, setup is repaired a second time with ``test_mode`` high, so
that the reset stages' bypass from ``rst_n`` meets its one-period bound in
shift and capture mode.

As built, the tree has the parts below, counted in the final database of run
sign8 (commit b2f54f0) by ``signoff/tree_parts.tcl``, which tells them apart
by the names that the flow gives them. Run sign7 has the same tree.

==============================  =======  =================================================
Part                            Cells    Construction
==============================  =======  =================================================
root gate ``u_cg_run``          1        fixed at the core centre, drives ``clk_run``
tree-builder buffers            1,069    ``sg13g2_buf_16`` named ``clkbuf_*``: the two
                                         trunk buffers and the tree builder's buffers
                                         (clusters of 8 within 60 um, a buffer every
                                         400 um)
always-on root buffer           1        ``sg13g2_buf_16`` ``ldg_clk_aon_root`` beside the
                                         root gate, which drives the always-on branch
copies                          16       copies of a tree buffer that take its early pins
far-sink buffers                165      ``sg13g2_buf_8`` beside a tree driver, for 425
                                         flip-flops and leaf gates more than 80 um from
                                         it that no sink cluster within 60 um could take
                                         (24 others moved to such a cluster)
leaf gates                      3,239    the gates of synthesis split into groups of at
                                         most three flip-flops, with copies beside
                                         flip-flops more than 100 um from their group
balancing cells                 583      delay cells and small buffers ahead of tree
                                         buffers, 467 for the functional branches and 116
                                         for the ring and TDM branches in test mode
test clock muxes                2        ``sg13g2_mux2_1``, fed from the pad net
==============================  =======  =================================================

The balancing did not reach its window. After six functional rounds the
clock pins below the tree buffers of run sign8 spanned 2.449 to 3.139 ns at
the slow corner on the flow's placement estimate, 0.69 ns, and the test-mode
rounds brought the ring and TDM branches into the same span.

Sign-off's hold report of run sign8 traces an early path of the gated
branch at the slow corner, with the 0.95 early derate: 0.43 ns to the pad's
output, 0.41 ns in the two trunk buffers, 0.24 ns in the root gate and
1.23 ns in six tree buffers and two balancing cells, so the flip-flop at its
end (the reset stage of ``u_mbist``) is clocked at 2.30 ns. The table below
gives the figures of run sign8 against their limits, at the tree stage with
placement parasitics and on the routed and extracted chip. The tree-stage
figures come from ``signoff/check_clock_tree.tcl`` on the tree stage's
database with the kit's placement estimate, the others from the same script,
the project's trunk script and sign-off's clocks check on sign-off's
extraction.

================================  ===========  ==================  ==================
Figure                            Limit        Tree stage,         Extracted,
                                               run sign8           run sign8
================================  ===========  ==================  ==================
insertion, slow / fast            3.5 ns       3.353 / 1.800 ns    3.853 / 1.936 ns
skew, slow / fast                 0.6 ns       0.936 / 0.585 ns    1.539 / 0.924 ns
clock pins over 150 ps,           none         not measured        20 of 8,670,
typical corner                                                     worst 819 ps
port-register skew in capture,    0.5 ns       not measured        0.814 / 0.581 ns
slow / typical
trunk segments below twice        none         not routed          11 of 93
minimum width
================================  ===========  ==================  ==================

The tree misses its insertion and skew limits and the clock-pin slew limit,
and these misses are open. At the slow corner the earliest pin is the reset
stage of ``u_hist1`` at 2.314 ns and the latest a ``bist_addr_q`` register
of ``u_tone_param`` at 3.853 ns. On the late paths of sign-off's setup report
the root gate's output is reached at 1.24 ns, within the 1.2 x 1.05 = 1.26 ns
that the budget gives the pad, the trunk and the root gate. The excess
therefore lies below the root gate, where the latest pin takes 2.61 ns
against the budget's 2.1 x 1.05 = 2.21 ns. The memory column blocks every layer up to
Metal5 in the vertical direction, so a tree net from a strip inside the
column to a sink beyond a memory is routed round the end of the column. The
routed clock nets to the memory column and these detours, which the tree
stage's placement estimate does not see, carry the latest arrivals and the
worst clock-pin slews (819 ps at ``u_tone_param``'s ``bist_addr_q[4]``).
Setup and hold are nevertheless met in every mode and corner with the
extracted arrivals. Balancing with delay cells, buffers at the far sinks and
clock edits in the routed repair have each been tried, and none met the
limits on routed parasitics. A tree built with the column's strips blocked
made the clock-pin slew worse already at global route.

The narrow trunk segments are Metal2 and Metal3 stubs at the pins of the trunk
buffers, the root gate, the TDM clock mux and the pad, where the router tapers
the double-width rule to minimum width. ``flow/trunk_width.tcl`` widens them
to the rule after the routed repair, where the layer's spacing and the
router's own check allow. It joined the flow after run sign8. On a copy of
run sign8's final database it widened all 11 (0 of 93 narrow, sign-off's
routing check 5 of 5), but no whole run has included it.


Power grid
++++++++++

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps over
the memories, and TopMetal1 and TopMetal2 straps and core ring. The chip is
one level, so the whole drop limit is its own. The table below gives the grid
of ``flow/pdn.tcl``. Its line counts are those of run sign8's final database,
except for the TopMetal1 straps. Runs sign7 and sign8 were built with
TopMetal1 straps of 4 um at 50.4 um per net (33 VDD, 34 VSS), and the straps
of the table, which replaced them after run sign8, were counted on the
floorplan of run sign7, whose outline is the same.

====================  ===========  =======  ======================  =============
Part                  Direction    Width    Pitch of one net        Lines
====================  ===========  =======  ======================  =============
core ring             TopMetal1    10 um    VDD outside, VSS        one loop per
                      vertical,             inside, 5 um apart,     net
                      TopMetal2             4.5 um off the core
                      horizontal
TopMetal1 straps      vertical     2.2 um   25.2 um, VDD and VSS    66 VDD,
                                            12.6 um apart           67 VSS
TopMetal2 straps      horizontal   6 um     50.4 um, VDD and VSS    33 VDD,
                                            25.2 um apart           34 VSS
Metal5 straps         horizontal   2 um     20 um, over each        54 VDD,
                                            memory only             54 VSS
Metal1 rails          horizontal   0.44 um  every cell row          224 VDD,
                                                                    224 VSS
====================  ===========  =======  ======================  =============

Via stacks join the Metal1 rails to the TopMetal1 straps, and TopMetal1 to
TopMetal2. The memories bring ``VDD!``, ``VDDARRAY!`` and ``VSS!`` up on
Metal4 lines across the macro, which the Metal5 straps cross and join to
TopMetal1. The core ring is joined on TopMetal2 to the core supply rails of
the pad ring at the pad cells of every side, and the pad ring is fed by the
six VDD and six VSS pads.

The drop limit is 2% at 1.25 times the peak workload's power. Static drop
scales with current, so at the workload's own power the limit is
2% / 1.25 = 1.6%. The peak workload is all channels at full scale with
adaptation running, and its power comes from the activity of the workload
run. Power is taken at the slow corner, so 1.6% of 1.08 V is 17.3 mV. The
table below splits it.

============================  ======  =======
Part                          Drop    At 1.08 V
============================  ======  =======
pads and core ring            0.4%    4.3 mV
TopMetal1 and 2 mesh          0.5%    5.4 mV
Metal5 and via stacks         0.4%    4.3 mV
Metal1 rails                  0.3%    3.2 mV
total                         1.6%    17.3 mV
============================  ======  =======

At 1.25 times the workload's power, current density must stay under 60% of
the technology LEF's DC limit on every layer and cut. That is 48% of the limit
at the workload's own power (0.6 / 1.25). The part is rated for 15 years of
continuous duty at 110 C junction. The LEF does not state the lifetime and
temperature of its limits, so the 60% figure is the requirement's and is not
derived further here. The table below gives 60% of the LEF's limits, and
what that allows in each line of the grid.

============  ===============  ===============  ===================================
Layer         LEF limit        60% at 1.25 P    Per line of the grid
============  ===============  ===============  ===================================
Metal1        1 mA/um          0.6 mA/um        0.26 mA in a 0.44 um rail
Metal5        2 mA/um          1.2 mA/um        2.4 mA in a 2 um strap
Via4          0.4 mA/cut       0.24 mA/cut
TopVia1       1.4 mA/cut       0.84 mA/cut
TopMetal1     15 mA/um         9.0 mA/um        19.8 mA in a strap, 90 mA in the ring
TopVia2       10 mA/cut        6.0 mA/cut
TopMetal2     16 mA/um         9.6 mA/um        58 mA in a strap, 96 mA in the ring
============  ===============  ===============  ===================================

The core supply carries 80.25 mW in run sign7, the standard cells and
memories of sign-off's power check, whose drop analysis draws the same
current. Each rail therefore carries 1.25 x 80.25 mW / 1.08 V = 92.9 mA at
the check, about 15.5 mA for each of its six pads. A ring side alone could
carry almost the whole rail, and the 66 straps of each net on TopMetal1 could
carry 14 times it, so the ring and top-metal straps are sized with margin.
The Metal1 rails carry the current of their own cells to the nearest via
stack, and the one miss stands there. The TopMetal1 pitch sets that distance, so the straps
are narrow and close rather than wide and far apart. At 50.4 um a cluster of
clock buffers took one VDD rail of run sign7 to 64.9% of the limit, and the
same placement reads 46.5% at 25.2 um in a solve of that run's network with
the straps replaced. A strap of 2.2 um is the narrowest that takes two TopVia1
cuts, which the 2 um Metal5 straps over the memories need.

The table below gives the measured figures. The drop and current density of
run sign7 are those of its grid, with the straps at 50.4 um, because the
power and drop analyses of run sign8 did not finish. Current density is the
project's own solve of sign-off's supply network. The per-resistor currents
that sign-off's analysis writes do not meet Kirchhoff's current law, so they
are not used (Supply electromigration, run sign7, section 2).

==============================  ===========  ==========================================
Figure                          Limit        Measured
==============================  ===========  ==========================================
static drop, VDD / VSS          1.6%         0.49% (5.24 mV) / 0.43% (4.68 mV), run
                                             sign7, sign-off's drop analysis
current density at 1.25 P,      60%          64.9% / 38.6%, run sign7, the VDD figure
VDD / VSS                                    on the Metal1 rail beside the via stack
                                             at (1,584.56, 1,217.16)
current density at 1.25 P,      60%          46.5% / 38.6%, run sign7's network
VDD / VSS, present straps                    solved again with the straps replaced,
                                             not a whole run
TopMetal2 spacing (TM2.bR)      5 um         no wide lines closer, run sign8, the
                                             project's own check
==============================  ===========  ==========================================

The VDD miss of run sign7 is open until a whole run has used the present
straps. A share under 51% of the LEF's limit also covers the part's rating
of 15 years at 110 C for the usual range of current exponent and activation
energy (Supply electromigration, run sign7, section 3). The 46.5% of the
present straps lies under it, and the 64.9% of run sign7 does not.

TopMetal2 lines wider than 5 um keep 5 um of spacing where they run side by
side for more than 50 um (the kit's rule TM2.bR). This holds for straps and
the core ring too, and is measured on the layout by the project's own check.
The 6 um straps stand 19.2 um from their neighbours, and the two 10 um ring
conductors exactly 5 um apart.


Timing budgets
++++++++++++++

Stage budget
::::::::::::

Every stage is designed for the slow corner (1.08 V, 125 C) with 5% OCV,
scan flip-flops and clock gates. The table below derives the logic depth
available between two flip-flops.

==============================================================  =========
Item                                                            Time
==============================================================  =========
period                                                          8.138 ns
setup uncertainty (3%)                                          -0.244 ns
clock-to-output, ``sg13g2_sdfrbpq_1``                           -0.435 ns
setup, ``sg13g2_sdfrbpq_1``                                     -0.404 ns
skew                                                            -0.600 ns
clock derate, 5% of 2.1 ns of unshared tree on both sides       -0.210 ns
data derate, 5% of logic and clock-to-output                    -0.318 ns
logic                                                           5.927 ns
==============================================================  =========

A stage therefore has about 5.9 ns of logic. The kit has no full-adder cell,
so every adder bit costs several cells and adder depth sets most stages. A
256x64 macro read takes 5.29 ns at the slow corner. With the clock
uncertainty, setup, skew and derates above, that leaves about 1.1 ns for the
wire to the next flip-flop, so each wrapper registers its read data and no
logic follows a macro output in the same cycle. The shaper loop is five
single-cycle stages with no multicycle exception.

Port budgets
::::::::::::

The port budgets are the specification's locked limits. The table below gives
what each leaves inside the chip.

==================  =============================  ==================================================
Ports               Limit                          Inside the chip
==================  =============================  ==================================================
``dac*_d*``         setup 16 ns, hold 4 ns at the  code and clock from ``clk`` flip-flops in the same
                    forwarded clock, 10 pF         ``ldg_dac_out``, with the arrival of a code pin
                                                   less that of its clock pin between -12.23 ns
                                                   (4.05 - 16.28) and +7.19 ns (24.41 - 16 - 1.22)
``tdm_fs``,         input delay 2 to 18 ns,        40.69 - 18 - 1.22 = 21.5 ns for pad, wire and
``tdm_sd``          rising ``tdm_bclk``            setup, and the hold needs the data path longer than
                                                   the ``tdm_bclk`` insertion less 1.95 ns
``ring_sel``,       input delay 0 to 20 ns,        50 - 20 - 1.5 = 28.5 ns for pad, wire and setup
``ring_din``        rising ``ring_clk``
``ring_dout``       output delay 0 to 20 ns,       28.5 ns from the ``ring_clk`` pad to the
                    10 pF                          ``ring_dout`` pin
``rst_n``,          asynchronous                   bounded maximum delay to the synchronizer, hold
``trig``                                           removed, in a written exception
``stat_run``,       read asynchronously            bounded maximum delay from the flip-flop, hold
``stat_fault``                                     removed, in a written exception
==================  =============================  ==================================================

The DAC codes change only at the launch edge, and the forwarded clock rises
three ``clk`` cycles later. The setup check is therefore taken over three
cycles (24.41 ns) from the launch edge to the rising forwarded edge, and the
hold check against the rising edge two cycles before the next launch
(16.28 ns). The constraints state this as a multicycle path, and the
testbench asserts that the codes change only at a launch edge, which is the
reason written with the exception. Each forwarded clock is generated on its output port, so the codes are
timed against that pin.


Test
++++

The chip has full scan with four chains, from ``scan_in[3:0]`` to
``scan_out[3:0]``, shifted at 25 MHz. The chains are balanced within 5% of
the longest. No chain ends on the first stage of a synchronizer, whose output
may be metastable in function. In test mode every flip-flop is on ``clk``
through the clock muxes, every clock gate is open while ``scan_en`` is high,
and every domain's reset comes from ``rst_n``, so the reset synchronizers
shift like any other flip-flop. A scan shift simulation must pass a
pattern through every chain of the final netlist.

Memory BIST runs March C- on all ten macros at 122.88 MHz through their BIST
ports. March C- takes ten operations for each word, so a 256-word macro takes
2,560 cycles. Each wrapper registers the BIST port before the macro, and the
comparator takes each read from the wrapper's read register, three cycles
after the controller issues it, so that no logic follows a macro output in
BIST either. A BIST start first stops the run, mutes the outputs and halts the
sequencers, and the macro enables stay low for one cycle on each side of
every change of ``A_BIST_EN``, as the macro datasheet requires. The pass or
fail of each macro is read from BIST_RESULT, and a failure sets
``stat_fault``. BIST destroys every macro's contents, so tables_valid is held
at 0 while it runs and the clear sequence follows it.


Design rules for known hazards
++++++++++++++++++++++++++++++

The rules below answer hazards that static timing and ordinary tests do not
show, each of which appears only with asynchronous clocks, a restart or a
reset at an unlucky moment.

Reference phase across the write-back
:::::::::::::::::::::::::::::::::::::

``u_tone_state`` holds one phase for each tone, and the tone engine overwrites
it during cycles 0 to 143 of each period. A slot that arrived after the
write-back of a tone would read the next period's phase, off by one whole
increment (168.75 degrees at the ninth harmonic of 10 kHz), beyond the
60-degree limit of the update. The correlator therefore takes one increment
off the stored phase when the tone engine has already written that tone back
in the current period, which it decides from the cycle count because the
schedule is fixed. The reference phase is then the period-start phase plus
the increment scaled by the elapsed cycles, plus the loop-phase offset,
wherever the slot falls.

Clear at every start
::::::::::::::::::::

A stop or BIST can halt the CIC between two integrator steps, and a restart
from another step leaves a residue that grows without bound. Every accepted
start therefore clears the CIC combs and integrators, the shaper states, the
half-band and correlator pipelines and the histories and correlator banks,
and restarts every rate counter from zero. These states advance only in RUN,
so a ring command that opens the root gate moves none of them.

Host term loads the integrator
::::::::::::::::::::::::::::::

The LMS writes each injection term from its integrator alone. A host write of
a term to ``u_tone_param`` or ``u_tone_state`` therefore also loads the
matching integrator with ``{term, 32'b0}``, and the clear at a start leaves
the integrators alone. The first update then continues from the host's term
instead of overwriting it.

Correlation window
::::::::::::::::::

A window is 2^window_log2 periods of the channel's fundamental, 1 to 128, and
its samples are weighted by a Hann window computed from the fundamental's
reference phase. The window ends at the slot in which that phase completes its
last wrap, so its length follows the fundamental and not a sample count. The
fundamental then falls on a null of the weighted sum against every harmonic
reference, and the Hann weight keeps the leakage of a window that is not
exactly coherent, with asynchronous clocks, low. The width of the weight and
the size of the 48-bit sums for the longest window are derived with the
correlator arithmetic in section 2.3.

Every reset invalidates the tables
::::::::::::::::::::::::::::::::::

An asynchronous reset close to a ``clk`` edge can change a macro's address or
enables inside its setup and hold window and disturb a stored word. Every
reset of the ``clk`` datapath (``rst_n`` or dp_reset) and every BIST run
therefore clears tables_valid, and the host reloads every table and parameter
before it sets it again.

TDM hand-off on the always-on branch
::::::::::::::::::::::::::::::::::::

If the slot synchronizer stopped with the root gate, it would see an old
toggle when the gate opened and copy the holding register just as the next
slot loads it. The synchronizer and its edge detector therefore run on
``clk_aon``. Slots that arrive outside RUN are discarded, and after a start
slots are taken from the first slot 0 handed over in RUN.
