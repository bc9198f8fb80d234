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
at the launch edge as before. A stop or a BIST start reaches the datapath one
cycle after the state leaves RUN, so the datapath runs one cycle more than
the state. The mute still comes from the run controller, so the outputs are
muted from the same launch edge as before. BIST accesses reach the macros one
cycle later, and the hold of the functional ports moves with them, so the
exclusion around every change of ``A_BIST_EN`` is unchanged.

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
TDM frame seen           tdm_bclk   clk_aon     level through ``ldg_sync``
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
Bintulu-LDG Interface, section 1. The ``clk`` pad sits at the middle of the
west side. The east DAC pads sit below the macro column, and the south DAC
pads face the south band. The twelve core supply pads are spread over all four sides and feed the
core ring.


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
scan flip-flops. The number is fixed at RTL freeze from that netlist, and the
outline then stays. The kit has no full-adder cell, and the units' adders put
the cell area at 0.75 to 0.95 mm2, against about 31,000 cells in the estimate
of the requirements. The first synthesis counts the cells, and ``NS_ORDER``
is then set to come nearest to 31,000. The table below gives the resulting
sizes.

================  ================  ================  =================
A_cells (mm2)     Core area (mm2)   Core side (mm)    Die side (mm)
================  ================  ================  =================
0.75              2.608             1.615             2.115
0.95              2.992             1.730             2.230
1.079             3.240             1.800             2.300
================  ================  ================  =================

The die adds about 384 um on each side: a 140 um margin for the seal ring,
the 180 um pads, and 60 um for the core ring and its spacing. The floorplan scripts must be legal for every core from 1.6 to
1.8 mm, which admits a cell area of up to 0.52 x 1.8^2 - 0.606 = 1.079 mm2.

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

Regions and macros
::::::::::::::::::

The floorplan follows the data flow from the west and north to the east and
south. The table below gives each region with its logic and macros.

==================  ============================================  ==========================
Region              Logic                                         Macros
==================  ============================================  ==========================
north-west          correlator, TDM receiver, ring                ``u_corr_acc`` on the
                                                                  north edge
north-east          tone engine, correlator references, LMS       ``u_tone_sine``,
                                                                  ``u_corr_sine``,
                                                                  ``u_tone_param``,
                                                                  ``u_tone_state`` in one
                                                                  column
centre              filter sequencer, root clock gate             ``u_coef``
east band           lanes and CIC 0 and 1, east outputs           ``u_hist0``, ``u_hist1``
south band          lanes and CIC 2 and 3, south outputs          ``u_hist2``, ``u_hist3``
south-east corner   shared noise shaper                           none
west edge, middle   clock and reset block                         none
==================  ============================================  ==========================

Two 784 um macros abreast need 2 x 784.48 + 3 x 40 = 1,689 um with halos,
more than a 1.6 mm core. The four 784 um macros therefore stand in one column
at the north-east, in two pairs. The upper pair holds the two sine tables and
the lower pair the tone parameters and the tone state. Each pair faces pin to
pin across a logic channel, so the users of both macros sit between them. The
column's macros are 2 x 118.78 + 2 x 64.36 = 366 um tall in all. Only
``u_corr_acc`` shares the north edge with the column, which takes
596.48 + 784.48 + 3 x 40 = 1,501 um of it, leaving 99 um in the smallest core.

Every macro keeps a 40 um halo. Its pins lie on its bottom edge on Metal2, and
it is oriented so that they face the logic that uses them. No macro stands in
front of the west pads, so the clock pad reaches the core directly. Macro, pin
and pad placement are scripts that find objects by name query. The floorplan
check in CI holds the placed design to the utilization, halos, pin sides,
macro orientations and routing layers given here.


Clock tree
++++++++++

The ``clk`` pad sits at the middle of the west side. A trunk at twice the
minimum width and twice the minimum spacing runs from the pad to the root gate
``u_cg_run`` at the core centre, about 1.15 mm for the largest core (250 um
of pad and ring and half the core side). Below the root gate the tree has a
fanout of at most 8, the kit's Liberty limit. The insertion delay from the
pad must be at most 3.5 ns at the slow corner with the 5% derate. The table
below gives the budget.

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

Five levels of fanout 8 reach 8^5 = 32,768 sinks, more than the flip-flops of
any design in the planned cell range. A leaf gate ``sg13g2_slgcp_1`` driving a
40-bit register takes about 0.85 ns, more than its 0.5 ns share. The clock-pin
slew limit of 150 ps at the typical corner binds harder. With six flip-flops a
gate gave up to 227 ps at the pins, and with three up to 153 ps, so each leaf
gate drives at most three flip-flops and is cloned for a larger register. The margin to the limit
is 0.035 ns, so the first clock-tree run decides whether the budget holds,
before routing. Skew in the main domain, macro clock pins included, must stay
at 0.6 ns or less. The tree is built to meet its slew limits at the slow
corner.


Power grid
++++++++++

Signals use Metal1 to Metal5. The grid uses Metal5, TopMetal1 and TopMetal2,
and the core ring is on TopMetal1 and TopMetal2, fed by the twelve core supply
pads. Metal5 straps cross each macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``). The chip is one level, so the whole drop limit is
its own.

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
derived further here. The table below gives 60% of the LEF's limits.

============  ===============  ===============
Layer         LEF limit        60% at 1.25 P
============  ===============  ===============
Metal1        1 mA/um          0.6 mA/um
Metal5        2 mA/um          1.2 mA/um
Via4          0.4 mA/cut       0.24 mA/cut
TopVia1       1.4 mA/cut       0.84 mA/cut
TopMetal1     15 mA/um         9.0 mA/um
TopVia2       10 mA/cut        6.0 mA/cut
TopMetal2     16 mA/um         9.6 mA/um
============  ===============  ===============

Each rail carries I = 1.25 P / 1.08 V at the check, shared by its six core
pads. The widths of straps and ring follow from this current and the limits
above.

TopMetal2 lines wider than 5 um keep 5 um of spacing where they run side by
side for more than 50 um (the kit's rule TM2.bR). This holds for straps and
the core ring too, and is measured on the layout by the project's own check.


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
``stat_fault``. BIST destroys every macro's contents, so the clear sequence
follows it and tables_valid is cleared.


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
``clk_aon``. Slots that arrive outside RUN are discarded, and accumulation
begins with slot 0 of the first frame that begins in RUN.
