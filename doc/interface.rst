%%%%%%%%%%%%%%%%%%%%%%%%%%%
Bintulu-LDG Interface
%%%%%%%%%%%%%%%%%%%%%%%%%%%

.. sectnum::
   :suffix: .

Bintulu-LDG is a four-channel low-distortion generator back end. Each channel
plays a fundamental and eight cancelling harmonics through an interpolating
filter chain and a fifth-order noise shaper, and sends one 6-bit code every
five main-clock cycles to an external DAC. The analyzer's ADC returns its
samples on a four-slot TDM input, and the chip adapts the cancelling terms
from them. A host configures the chip, loads its tables and reads results
over a daisy-chained serial register ring.

This document gives what is seen at the pins, the ring commands, the memory
and register maps, and the outcome wherever two requests meet on one address
or resource. The arithmetic of the sample path and of the adaptation is given
in the Bintulu-LDG Specification, sections 2.2 and 2.3.


Ports
=====

The chip has 48 signal pads, each with one IHP pad cell. Input pads are
``sg13g2_IOPadIn``. Outputs that drive a 10 pF board load use
``sg13g2_IOPadOut30mA``, and the status and scan outputs use
``sg13g2_IOPadOut4mA``. The table below lists every signal port with its
side of the die, its clock and its timing budget at the pin.

=================  ====  ==============  =====  ===========  ==============================================
Port               Dir   Pad cell        Side   Clock        Budget at the pin
=================  ====  ==============  =====  ===========  ==============================================
``clk``            in    IOPadIn         west   own          8.138 ns period
``rst_n``          in    IOPadIn         west   none         asynchronous, low at least 200 ns (section 9)
``trig``           in    IOPadIn         west   none         asynchronous, high and low at least 16.3 ns
``tdm_bclk``       in    IOPadIn         west   own          40.69 ns period
``tdm_fs``         in    IOPadIn         west   tdm_bclk     input delay 2.0 ns min, 18.0 ns max, rising
``tdm_sd``         in    IOPadIn         west   tdm_bclk     input delay 2.0 ns min, 18.0 ns max, rising
``ring_clk``       in    IOPadIn         west   own          50.0 ns period
``ring_sel``       in    IOPadIn         west   ring_clk     input delay 0.0 ns min, 20.0 ns max, rising
``ring_din``       in    IOPadIn         west   ring_clk     input delay 0.0 ns min, 20.0 ns max, rising
``ring_dout``      out   IOPadOut30mA    west   ring_clk     output delay 0.0 ns min, 20.0 ns max, 10 pF
``dac0_d[5:0]``    out   IOPadOut30mA    east   dac_clk_e    setup 16 ns, hold 4 ns at the pin, 10 pF
``dac1_d[5:0]``    out   IOPadOut30mA    east   dac_clk_e    setup 16 ns, hold 4 ns at the pin, 10 pF
``dac_clk_e``      out   IOPadOut30mA    east   clk / 5      forwarded clock, 10 pF (section 6)
``dac2_d[5:0]``    out   IOPadOut30mA    south  dac_clk_s    setup 16 ns, hold 4 ns at the pin, 10 pF
``dac3_d[5:0]``    out   IOPadOut30mA    south  dac_clk_s    setup 16 ns, hold 4 ns at the pin, 10 pF
``dac_clk_s``      out   IOPadOut30mA    south  clk / 5      forwarded clock, 10 pF (section 6)
``test_mode``      in    IOPadIn         north  none         static in each mode
``scan_en``        in    IOPadIn         north  none         static in each mode
``scan_in[3:0]``   in    IOPadIn         north  clk, shift   shift mode only, 40 ns period
``scan_out[3:0]``  out   IOPadOut4mA     north  clk, shift   shift mode only, 40 ns period
``stat_run``       out   IOPadOut4mA     north  none         read asynchronously
``stat_fault``     out   IOPadOut4mA     north  none         read asynchronously
=================  ====  ==============  =====  ===========  ==============================================

The pad cell names carry the kit's ``sg13g2_`` prefix, which is left out
above. The scan ports have no locked budget. They are timed in shift mode
against ``clk`` at 40 ns with the delays of the shift-mode constraints.

The remaining 20 pads supply the core and the pad ring. The table below gives
their distribution, which makes every side 17 pads long.

=====  ============  ============  ===============  ===============  ============
Side   Signal pads   Core VDD      Core VSS         IOVDD            IOVSS
=====  ============  ============  ===============  ===============  ============
east   13            1             1                1                1
south  13            1             1                1                1
west   10            2             3                1                1
north  12            2             1                1                1
=====  ============  ============  ===============  ===============  ============

The core supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and the
pad-ring supply pads are ``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``.


Clocks
======

Three clocks enter the chip, and each is asynchronous to the other two. The
DAC clock is divided from ``clk`` and forwarded on two pins. The table below
gives the periods and the uncertainties that timing uses.

=====================  ======  =========  ===================  ==========  =========
Clock                  Source  Period     Modes                Setup unc.  Hold unc.
=====================  ======  =========  ===================  ==========  =========
``clk``                pad     8.138 ns   func, capture, bist  0.2441 ns   0.05 ns
``clk``                pad     40.0 ns    shift                1.2 ns      0.05 ns
``tdm_bclk``           pad     40.69 ns   func, bist           1.2207 ns   0.05 ns
``ring_clk``           pad     50.0 ns    func, bist           1.5 ns      0.05 ns
``dac_clk_e``, ``_s``  clk/5   40.69 ns   func, bist           1.2207 ns   0.05 ns
=====================  ======  =========  ===================  ==========  =========

One sample period of 192 kS/s is exactly 640 ``clk`` cycles, and one DAC
code period is exactly five cycles. The TDM frame of 128 bit clocks also
lasts one sample period at the nominal ADC clock. The ring clock must run
whenever the host expects a response, and all three clocks must run during
``rst_n`` (section 9).


Register ring
=============

Framing
-------

The host drives ``ring_clk``, ``ring_sel`` and ``ring_din`` to every chip of
the chain. While ``ring_sel`` is high, each rising edge of ``ring_clk``
shifts ``ring_din`` into bit 0 of an 80-bit shift register and moves every
bit one place up. Bit 79 drives ``ring_dout`` from a flip-flop, so
``ring_dout`` changes only after a rising edge of ``ring_clk``. Frames are
sent most significant bit first, and after 80 shifts the first bit sent
stands in bit 79. While ``ring_sel`` is low the shift register holds its
contents, except for the load of a response.

The frame ends at the first rising edge of ``ring_clk`` that samples
``ring_sel`` low after a high period (the frame end edge). At that edge the
shift register is copied into the frame latch, and the command is passed to
the ``clk`` side. A frame that is longer than 80 bits leaves its last 80 bits
in the chip. The host must send exactly 80 bits for each chip of the chain.

Daisy chain
-----------

The ``ring_dout`` of one chip drives the ``ring_din`` of the next, and the
last chip's ``ring_dout`` returns to the host. Each chip adds exactly 80 bits
of delay, so a chain of N chips is one shift register of 80N bits. The host
sends the frame of the last chip first. At the frame end edge every chip
holds its own frame, and all of them execute at once. During the next frame
the host receives the responses in the same order, the last chip's first.

Command execution and response
------------------------------

The ``clk`` side copies the held frame, executes the command and writes an
80-bit response into a held register. The response is loaded into the shift
register at the first rising edge of ``ring_clk`` with ``ring_sel`` low after
the acknowledge has crossed back. The host shifts it out during its next
frame, and at the same time shifts in the next command. A host that only
wants to read a response sends a NOP.

The host must keep ``ring_sel`` low for at least 16 rising edges of
``ring_clk`` between frames, counting the frame end edge. The response of
every command is loaded no later than the 16th of these edges, that is
within 750 ns of the frame end edge, in every state and under any memory
traffic. A host that keeps the gap therefore reads the response
of frame n in frame n + 1.

A command is outstanding from its frame end edge until its response is
loaded. A frame that ends while the previous command is outstanding is
dropped, and STATUS.ring_overrun is set. The response of the outstanding
command is then loaded at that same edge or at the next one with
``ring_sel`` low. When no response has been loaded, the next frame shifts
out the bits that were shifted in. Their bit 79 is the top bit of the
command code, which is 0 for every defined command, so the host reads
"no response". After a reset the shift register holds zeros.

Frame formats
-------------

The inbound frame has the fields below.

=======  ==========  =========================================================
Bits     Field       Content
=======  ==========  =========================================================
79:76    ``cmd``     command code (section 3.6)
75:72    ``target``  memory target (section 3.7), ignored by register commands
71:64    ``addr``    memory word or register address
63:0     ``data``    write data, least significant bit aligned
=======  ==========  =========================================================

The response frame has the fields below.

=======  ==========  =========================================================
Bits     Field       Content
=======  ==========  =========================================================
79       valid       1 in every response
78       error       1 if the command was refused (section 3.5), else 0
77:76    reserved    0
75:72    ``target``  copy of the inbound target field
71:64    ``addr``    copy of the inbound address field
63:0     ``data``    read data, least significant bit aligned, 0 for writes,
                     NOP and refused commands
=======  ==========  =========================================================

Errors
------

A refused command has no effect other than its response. The error bit is
set for:

* a command code from 5 to 15,
* a memory command with a target from 10 to 15,
* a memory command to target 2 or 3 with an address of 64 or more,
* a MEM_WRITE to target 1, which is read only,
* a memory command that the present state does not allow (section 3.7),
* a register command to an address above 0x07, which reads 0,
* a REG_WRITE to a read-only register.

Commands
--------

Five commands are defined. The table below gives their effect and the data
returned.

====  =============  ===================================================  ===================
Code  Command        Effect                                               Response data
====  =============  ===================================================  ===================
0     NOP            none                                                 0
1     REG_WRITE      writes ``data`` to register ``addr``                 0
2     REG_READ       reads register ``addr``                              register value
3     MEM_WRITE      writes ``data`` to word ``addr`` of ``target``       0
4     MEM_READ       reads word ``addr`` of ``target``                    memory word
====  =============  ===================================================  ===================

A MEM_WRITE to target 0 writes both sine tables in the same cycle, so the
two always hold the same contents. A MEM_WRITE to word t of target 2 or 3,
where t is below 36 and tone t is a harmonic (t mod 9 not 0), also loads the
matching LMS integrator with the written term in its upper 16 bits and
zeros below (``{term[15:0], 32'b0}``). Target 2 loads the in-phase
integrator and target 3 the quadrature integrator. The adaptation then
continues from the host's term, and the response follows both writes.

Memory targets
--------------

Ten macros are reached through nine targets. A memory command is allowed or
refused by the run state (section 5). Data narrower than 64 bits uses the
low bits of ``data``, and reads return zeros above the memory's width. The
table below gives the targets and their access in each state.

======  =====================  =======  =====  ======  ======  ======  ======
Target  Memory                 Words    Bits   IDLE    CLEAR   RUN     BIST
======  =====================  =======  =====  ======  ======  ======  ======
0       both sine tables       256      64     R, W    error   error   error
1       ``u_corr_sine``        256      64     R       error   error   error
2       ``u_tone_param``       64       64     R, W    error   R, W    error
3       ``u_tone_state``       64       64     R, W    error   R, W    error
4 to 7  ``u_hist0`` to ``3``   256      32     R, W    error   error   error
8       ``u_coef``             256      32     R, W    error   error   error
9       ``u_corr_acc``         256      48     R, W    error   R       error
======  =====================  =======  =====  ======  ======  ======  ======

A read of target 0 returns the word of ``u_tone_sine``. A memory command
that arrives while the ``clk`` datapath is in reset is refused like one in
CLEAR. Macro contents are random at power-up and after every reset of the
``clk`` datapath (section 9).

Memory word maps
----------------

.. word-maps-begin

Tone t of channel c is t = 9c + k, where k = 0 is the fundamental and
k = 1 to 8 the harmonics two to nine. The tone parameter memory holds one
word for each tone, with the fields below. Words 36 to 63 are unused.

===========  =============  ================================================
Bits         Field          Format
===========  =============  ================================================
47:0         increment      unsigned phase step per sample period, 2^48 is
                            a full turn, so f = increment x 192 kHz / 2^48
63:48        amplitude, I   signed Q1.15: amplitude for k = 0, in-phase
                            injection term for k = 1 to 8
===========  =============  ================================================

The tone state memory holds the phase and the quadrature term of each tone in
words 0 to 35, with the fields below.

===========  =============  ================================================
Bits         Field          Format
===========  =============  ================================================
47:0         phase          unsigned, 2^48 is a full turn, and the tone engine
                            adds the increment once per sample period
63:48        Q              signed Q1.15 quadrature injection term, unused
                            for k = 0
===========  =============  ================================================

Words 36 to 44 of the tone state memory hold the loop-phase offsets, one word
for each tone index k and four channels in it, as below. Words 45 to 63 are
unused.

============  ===========================================================
Bits          Field
============  ===========================================================
15:0          loop-phase offset of tone k of channel 0 (word 36 + k)
31:16         loop-phase offset of tone k of channel 1
47:32         loop-phase offset of tone k of channel 2
63:48         loop-phase offset of tone k of channel 3
============  ===========================================================

Each offset is unsigned, with 2^16 a full turn. It is added to the
correlator's reference phase of that tone.

The correlator accumulator memory is divided into three ranges, as below.
The order of channels, tones and I and Q within each range is given with the
correlator arithmetic (Bintulu-LDG Specification, section 2.3).

==========  ======================================================  ======
Words       Contents                                                Format
==========  ======================================================  ======
0 to 143    two banks of 72 sums (4 channels x 9 tones x I and Q)   signed
144 to 207  LMS integrators (4 channels x 8 harmonics x I and Q)    signed
208 to 255  unused                                                  none
==========  ======================================================  ======

The two sine tables hold a quarter wave in 256 words of value, slope and
curvature. Each tap history memory holds the 128-word HB1 history and the
32-word HB2 history of its lane, and the coefficient memory holds the 64
unique HB1 coefficients and the 16 unique HB2 coefficients. The bit fields of
the sine word are given with the tone-engine arithmetic (Bintulu-LDG
Specification, section 2.3), and the placement and format of the histories
and coefficients with the filter arithmetic (section 2.2 there).

.. word-maps-end


Registers
=========

The register file is on the always-on branch of ``clk`` and answers in every
state. Every register is 64 bits wide, and bits not listed read 0 and ignore
writes. The table below gives the register map.

=======  ===============  ======  ==========================================
Address  Name             Access  Reset value
=======  ===============  ======  ==========================================
0x00     ID               RO      0x4C44_4743_0001_00nn, nn = ``NS_ORDER``
0x01     CONTROL          RW      0
0x02     COMMAND          WO      reads 0
0x03     STATUS           RO      0, with ``clearing`` 1 during the clear
0x04     BIST_RESULT      RO      0
0x05     ADAPT_LATENCY    RO      0
0x06     SAMPLE_COUNT     RO      0
0x07     SCRATCH          RW      0
=======  ===============  ======  ==========================================

ID holds 0x4C44 in bits 63:48, 0x4743 in bits 47:32, 0x0001 in bits 31:16,
0x00 in bits 15:8 and the noise-shaper order in bits 7:0, which reads 0x05
because the chip is built with ``NS_ORDER`` 5.

CONTROL has the fields below.

=======  ===============  ==================================================
Bits     Field            Function
=======  ===============  ==================================================
0        tables_valid     set by the host after it has loaded every table,
                          and a start is refused while it is 0
1        adapt_en         LMS updates the injection terms at each window end
5:2      mute[3:0]        mute channel c (bit 2 + c)
12:8     lms_shift        step size mu = 2^-lms_shift, applied to the sums
19:16    window_log2      window of 2^window_log2 fundamental periods,
                          a value of 0 is used as 1 and a value above
                          7 as 7
23:20    overload_test    doubles the input of shaper c (bit 20 + c), which
                          drives it past its stable range to test the
                          overload detector
=======  ===============  ==================================================

The hardware clears tables_valid at every reset of the ``clk`` datapath, and
holds it at 0 while such a reset is asserted and while the state is BIST.
tables_valid is read only when a start is requested, so clearing it in RUN
does not stop the run. A new value of the mute bits reaches the outputs at
the first launch edge at least two ``clk`` edges after the edge at which
CONTROL takes it, because the run controller registers the bits once more,
as it does for ``stat_run`` (section 5). The value
of window_log2 is taken at each start and holds for the whole run. adapt_en
and lms_shift are read at each window end.

COMMAND bits act once when written with 1. The table below gives them.

=======  ===============  ==================================================
Bits     Field            Function
=======  ===============  ==================================================
0        start            start request, as a rising edge of ``trig``
1        stop             stop the run (section 5)
2        bist_start       start memory BIST (section 5)
3        clear_status     clear the sticky STATUS bits and ADAPT_LATENCY
4        dp_reset         soft reset of the ``clk`` datapath (section 9)
5        tdm_reset        soft reset of the TDM receiver (section 9)
=======  ===============  ==================================================

When one write sets several bits, dp_reset overrides start, stop and
bist_start, stop overrides start and bist_start, and bist_start overrides
start. clear_status and tdm_reset act in every case.

STATUS has the fields below. The sticky bits stay set until a write of
COMMAND.clear_status, and an event in the same cycle as that write leaves its
bit set.

=======  ===============  ======  ==========================================
Bits     Field            Kind    Meaning
=======  ===============  ======  ==========================================
0        running          state   state RUN, which ``stat_run``
                                  follows one cycle later
1        clearing         state   state CLEAR, and also 1 while the
                                  ``clk`` datapath is in reset, with
                                  running and bist_busy at 0
2        bist_busy        state   state BIST
3        bist_done        state   a BIST run has ended, cleared at the next
                                  BIST start and by ``rst_n``
4        fault            state   the fault state, which ``stat_fault``
                                  follows one cycle later
8:5      overload[3:0]    sticky  shaper overload on channel c (bit 5 + c)
9        start_refused    sticky  a start request was refused
10       ring_overrun     sticky  a frame was dropped (section 3.3)
11       adapt_late       sticky  an adaptation latency above 640 cycles
12       bist_fail        result  a macro failed the last BIST run, cleared
                                  only at the next BIST start
13       tdm_frame_seen   state   set when slot 0 of the first frame
                                  after the TDM receiver left reset is
                                  handed over, about 24 bit clocks after
                                  its ``tdm_fs``
=======  ===============  ======  ==========================================

``stat_fault`` and STATUS.fault are the OR of overload[3:0] and bist_fail.

BIST_RESULT holds one fail bit for each macro in bits 9:0, in the order of
the memory targets with both sine tables counted: bit 0 ``u_tone_sine``,
bit 1 ``u_corr_sine``, bit 2 ``u_tone_param``, bit 3 ``u_tone_state``, bits
4 to 7 ``u_hist0`` to ``u_hist3``, bit 8 ``u_coef`` and bit 9
``u_corr_acc``. It is cleared at each BIST start.

ADAPT_LATENCY holds, in bits 15:0, the latency in ``clk`` cycles of the last
LMS update, from the hand-off of the window's last slot to the last write of
the injection terms. Bits 31:16 hold the largest value since the last
clear_status. SAMPLE_COUNT holds in bits 31:0 the number of sample periods
since the run began. It is cleared when a start is accepted, counts at the
last cycle of every completed sample period and holds its value after a stop.
CONTROL reads back the value written, and the substitutions for window_log2
of 0 and above 7 act only on the value taken at a start. SCRATCH is a plain
64-bit register for the host.


Run control
===========

The generator is in one of four states. IDLE is the state after the clear
that follows a reset or a BIST run. CLEAR zeroes the histories and the
correlator banks, and after a reset or a BIST run also the LMS integrators.
It lasts 256 ``clk`` cycles. RUN produces samples, codes and adaptation.
BIST runs March C- on every macro.

A start request is a rising edge of the synchronized ``trig`` or a write of
COMMAND.start. A start is accepted in IDLE with tables_valid set, and a
latched fault does not block it. The accepted start enters CLEAR, which also
clears the CIC combs and integrators, the shaper states, the half-band and
correlator pipelines and every rate counter. After the clear the state
becomes RUN one cycle before the next launch edge (section 6), and the
datapath, which follows the state by one cycle, starts at that edge. The
cycle after it is cycle 0 of the first sample period, so cycle 0 of every
sample period has DAC phase 0. After a start, STATUS.clearing stays 1 and
memory commands are refused until the state becomes RUN, up to four cycles
after the 256-cycle clear. The table below gives the effect of each request
in each state.

==============  ================  ===================  ================  ================
Request         IDLE              CLEAR                RUN               BIST
==============  ================  ===================  ================  ================
start, valid    CLEAR, then RUN   ignored              ignored           refused, flag
start, invalid  refused, flag     ignored              ignored           refused, flag
stop            no effect         IDLE if the clear    IDLE at once      no effect
                                  follows a start,
                                  else no effect
bist_start      BIST              no effect            BIST              no effect
dp_reset        reset, CLEAR      reset, CLEAR         reset, CLEAR      reset, CLEAR
==============  ================  ===================  ================  ================

Here valid and invalid give the state of CONTROL.tables_valid, and flag means
that STATUS.start_refused is set. A start request received at the same time
from ``trig`` and COMMAND.start counts once.

A stop leaves RUN at once, and the datapath halts one cycle later. The
outputs carry the mute code from the first launch edge after the edge at
which ``stat_run`` falls, and a launch edge at which it falls carries the
run's last code. Slots from the ADC are discarded from the cycle in which the
datapath halts. A stop in the middle of a window abandons that window.

A BIST start in RUN first stops the run, and the outputs are muted as after a
stop. Every sequencer halts before the macros change to their BIST port. The
macro enables are held low for one cycle on each side of every change of the
BIST enable. The BIST state lasts 2,577 cycles when started from IDLE and
2,576 from RUN, which covers March C- (2,560 cycles) and the holds around
each change of the BIST enable. The state is then CLEAR for the full clear
sequence and returns to IDLE. STATUS.bist_done and BIST_RESULT are set one
cycle after the state leaves BIST, as the clear begins. The BIST destroys
every macro's contents, so the host must reload every table and parameter
before it sets tables_valid again.

A shaper overload clears that shaper's states, mutes its channel until the
next start and sets STATUS.overload for it. The other channels run on.


DAC output
==========

A divider on the always-on branch counts the DAC phase from 0 to 4 on every
``clk`` edge. No reset acts on it, and a value outside that range goes to 0,
so the forwarded clocks never stop and never give a short pulse. The launch
edge is the ``clk`` edge at which the phase goes from 4 to 0. The codes of
all four channels, and the mute code, change only at launch edges.

``dac_clk_e`` and ``dac_clk_s`` come from flip-flops and are high while the
phase is 3 or 4. They rise at the third ``clk`` edge after a launch edge and
fall at the next launch edge, so each is high for two of five cycles
(16.28 ns of 40.69 ns). The DAC samples on the rising edge. The table below
gives the resulting windows at the pins.

===================  ======================  ==========  ========
Check                Window at the chip      DAC needs   Margin
===================  ======================  ==========  ========
setup                3 x 8.138 = 24.41 ns    16 ns       8.41 ns
hold                 2 x 8.138 = 16.28 ns    4 ns        12.28 ns
===================  ======================  ==========  ========

The margins are what the pads, the output wiring and clock skew may take
between a code pin and its forwarded clock. ``dac0_d`` and ``dac1_d`` are
timed against ``dac_clk_e``, and ``dac2_d`` and ``dac3_d`` against
``dac_clk_s``.

A code is an unsigned 6-bit value. Code 32 is the mute code. Its mapping to
the quantizer levels is given with the shaper arithmetic in the Bintulu-LDG
Specification, section 2.2. A channel sends the mute code at every launch edge
while ``stat_run`` is low before the launch edge, while its CONTROL.mute bit
is set two cycles before the launch edge (section 4), after an overload until
the next start, and while the ``clk``
datapath is in reset.
The output registers load the mute code synchronously at a launch edge and
are never cleared asynchronously.

Code j of a run (j = 0, 1, 2 and so on) is launched at the (j+1)-th launch
edge after the one at which the datapath started, so code 0 is launched at
the end of cycle 4. The pipeline latency from the tone engine to the code
is given with the sample-path arithmetic (Bintulu-LDG Specification, section
2.2), so that the reference model's code
sequence matches the pins code for code.


TDM input
=========

The ADC sends four slots of 32 bit clocks each in a frame of 128 bit clocks.
``tdm_fs`` and ``tdm_sd`` are sampled on the rising edge of ``tdm_bclk``.
``tdm_fs`` is high for one bit clock, together with the most significant bit
of slot 0. Each slot carries a signed 24-bit sample, most significant bit
first, followed by eight bits that are ignored. Slot s belongs to channel s.
A ``tdm_fs`` always restarts the count at bit 23 of slot 0.

Each slot is handed over to ``clk`` as soon as its 24th bit is in. The sample
then stays held for at least the eight ignored bit clocks (325.5 ns), far
longer than the three ``clk`` cycles of the synchronizer. The synchronizer
and its edge detector are on the always-on branch, so the hand-off works in
every state.

Slots are used only in RUN, and slots that arrive in any other state are
discarded. After a start, slots are taken from the first slot 0 handed over
in RUN. The correlation window of each channel spans 2^window_log2 periods
of its fundamental and is Hann weighted. It ends at the slot in which the
fundamental's reference phase completes its last wrap, and the LMS then
updates that channel if CONTROL.adapt_en is set. The on-chip latency of that
update, from the hand-off of the window's last slot to the last write of the
channel's injection terms, is at most 640 ``clk`` cycles. A longer latency
sets STATUS.adapt_late.


Control and status pins
=======================

``trig`` is asynchronous and is synchronized by two flip-flops on ``clk``. A
rising edge is a start request. It must stay high, and then low, for at least
two ``clk`` periods (16.3 ns) so that a ``clk`` edge samples each level
clear of the flip-flop's setup and hold time.

``stat_run`` is high in RUN. It rises one ``clk`` cycle after the state
becomes RUN, at the launch edge at which the datapath starts, and falls one
cycle after the state leaves RUN. ``stat_fault`` is the OR of the overload
bits and bist_fail. Both come from flip-flops on the always-on branch and change
only at ``clk`` edges, but they are read asynchronously, with no timing
relation to any clock.

``test_mode`` and ``scan_en`` select the mode and must be static while a mode
lasts. Both are low in functional operation. The table below gives the modes.

=========  =============  ===========  ===========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ===========================================
func       0              0            clk, tdm_bclk, ring_clk, both DAC clocks
shift      1              1            clk only, 40 ns
capture    1              0            clk only, 8.138 ns
bist       0              0            as func, with a BIST run in progress
=========  =============  ===========  ===========================================

In shift and capture, ``clk`` also clocks the TDM and ring flip-flops, and
every domain's reset comes straight from ``rst_n``. Four scan chains run from
``scan_in[n]`` to ``scan_out[n]``.


Resets
======

The chip has one reset pin and two soft resets written through COMMAND. The
``clk`` domain is split into the always-on branch (``clk_aon``) and the gated
datapath branch (``clk_run``). The table below gives what each reset clears.

===================================  ===========  ===========  ===========
Part                                 ``rst_n``    dp_reset     tdm_reset
===================================  ===========  ===========  ===========
ring shift register and frame latch  yes          no           no
ring ``clk`` side, register file     yes          no           no
CONTROL.tables_valid                 cleared      cleared      no
run control, clear sequence          yes          yes          no
tone engine, filters, CIC, shapers   yes          yes          no
correlator, LMS, memory BIST         yes          yes          no
DAC outputs                          muted        muted        no
DAC divider, forwarded clocks        no           no           no
TDM receiver, both sides             yes          no           yes
trigger synchronizer                 yes          no           no
macro contents                       lost         lost         kept
===================================  ===========  ===========  ===========

A reset of the ``clk`` datapath is followed by the full clear sequence, which
includes the LMS integrators. The STATUS bits that follow the run state
(running, clearing, bist_busy) change with it. The sticky bits, BIST_RESULT,
SAMPLE_COUNT and the other registers keep their values through a soft reset.

``rst_n`` is asserted asynchronously in every domain and released
synchronously in each domain by its own two-flip-flop synchronizer. Each
domain leaves reset on the second or third rising edge of its own clock after
``rst_n`` rises, and each unit of the ``clk`` domain one edge later, through
a release stage of its own. A domain whose clock is stopped stays in reset
until its clock runs. With ``test_mode`` high, every domain's reset follows ``rst_n``
directly.

``rst_n`` must stay low for at least 200 ns with all three clocks running.
That is four periods of the slowest clock (``ring_clk``, 4 x 50 ns) and
covers 4.9 periods of ``tdm_bclk`` and 24.6 periods of ``clk``, which
include at least four launch edges. Every domain's pipeline, the mute load
at a launch edge and both sides of every toggle crossing are therefore
cleared. A shorter pulse is not allowed.

The soft resets are self-timed pulses of 16 ``clk`` cycles (130.2 ns),
started by the COMMAND write. That length covers three launch edges (one
every 40.69 ns), the three-cycle toggle synchronizers and three periods of
``tdm_bclk`` (122.1 ns), so the bit-clock side of the TDM receiver sees the
reset at several of its own edges. tdm_reset needs ``tdm_bclk`` running to
release the bit-clock side.

No port accepts a transfer while the logic behind it is in reset. While the
ring domain is in reset, ``ring_dout`` is low, nothing is shifted and no
frame ends. A frame during which ``rst_n`` was low at any edge is ignored in
full, because after its reset the ring accepts a frame only once it has
sampled ``ring_sel`` low. A memory command that arrives while the ``clk``
datapath is in reset or in the clear that follows is refused with the error
bit. Slots are discarded while either side of the TDM receiver is in reset,
and the receiver waits for the next ``tdm_fs``. A ``trig`` edge during a
reset or the clear that follows it is ignored without a flag.

The first transfer after a reset is accepted as follows. The ring shifts at
the first rising edge of ``ring_clk`` after its domain has left reset and
sampled ``ring_sel`` low. A register command is executed as soon as its
frame ends. Memory commands are accepted in IDLE, after the 256-cycle clear.
A TDM frame is received from the first ``tdm_fs`` after the receiver has left
reset.

Every reset of the ``clk`` datapath (``rst_n`` or dp_reset) and every BIST
run clears tables_valid. An asynchronous reset that falls close to a ``clk``
edge can disturb a macro access in progress and so corrupt a stored word.
The host must therefore reload every table and parameter after each such
reset, and after BIST, before it sets tables_valid again. A start is refused
until it does.


Concurrent requests
===================

The tone engine and the half-band sequencer have the highest priority at
their memories and run on a fixed schedule. The ring has the lowest priority
at every memory and is served in cycles that no other user requests, until it
has waited 8 cycles. It then ranks just below the tone engine at
``u_tone_param`` and ``u_tone_state`` and just below the correlator at
``u_corr_acc``, so every
command completes within the ring gap. A start that leaves IDLE while a ring
memory command still waits refuses that command with the error bit, so no
ring write lands behind the clear sequence. Each
write uses the macro's bit mask, so fields that a write masks off keep their
values. The table below gives the outcome wherever two requests can meet on
one address or resource. Where it says that the order is free, either order
can occur and the testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Ring write of ``u_tone_param`` word t and the tone engine's read of
       tone t, in RUN
     - The order is free. A write granted before the read is used in that
       sample period, otherwise from the next one. The tone engine is never
       delayed.
   * - Ring write of ``u_tone_state`` word t (t below 36) and the tone
       engine's read and phase write-back of tone t, in RUN
     - The order is free. Before the read, the host's phase and Q are used,
       and the write-back stores the host's phase plus the increment. Between
       the read and the write-back, the write-back replaces the host's phase
       and the host's Q stands. After the write-back, both stand and are used
       in the next period. A host that needs a defined phase writes it in
       IDLE.
   * - LMS write of the term of tone t and the tone engine's phase write-back
       of tone t
     - Both survive in every order. The write-back masks bits 47:0 and the
       LMS masks bits 63:48.
   * - LMS write of the term of tone t and the tone engine's read of tone t
     - The order is free. The new term is used in the same or the next
       sample period.
   * - Correlator read of the phase of tone t and the tone engine's
       write-back of tone t
     - The reference is the phase at the start of the sample period in
       which the slot arrived, whatever the order. One increment is taken
       off the stored phase when tone t has already been written back in
       that period.
   * - Ring write of a harmonic's term (``u_tone_param`` or
       ``u_tone_state`` word t) and the LMS update of tone t
     - The two are atomic with respect to each other and the order is free.
       Either the host's term is loaded into the field and the integrator and
       the update then acts on it, or the update completes and the host's
       term then replaces it in both. The field and the integrator never
       disagree after both have completed.
   * - Ring read of ``u_tone_param`` or ``u_tone_state`` and a write by
       the tone engine or the LMS
     - The order is free for each field. The phase and the term of one word
       can each come from before or after its own write.
   * - Ring read of ``u_corr_acc`` and the correlator or LMS, in RUN
     - The order is free. The word is read in the cycle that the ring is
       granted. A word of the bank that is accumulating holds a partial sum.
   * - Ring write of ``u_tone_state`` words 36 to 44 and the correlator's
       read of an offset, in RUN
     - The order is free. The new offset is used from the next slot of that
       channel at the latest.
   * - Ring memory command to targets 0, 1 or 4 to 8, or a write to
       target 9, in RUN
     - Refused with the error bit. No functional user is disturbed.
   * - Ring memory command and the clear sequence
     - Refused with the error bit in CLEAR, so they never meet.
   * - BIST start and functional traffic
     - The run stops, the outputs are muted as after a stop (section 5) and
       the sequencers halt. The macro enables are low for one cycle on each
       side of every BIST enable change. Ring memory commands are refused
       during BIST, and register commands are served.
   * - Start request while RUN or CLEAR
     - Ignored, no flag.
   * - Start request in IDLE before tables_valid is set, or in BIST
     - Refused, and STATUS.start_refused is set.
   * - Stop during an LMS update
     - The update ends where it stands. Each tone's term can lag its
       integrator until that channel's next update in a later run.
   * - Slot hand-off while not RUN
     - The slot is discarded.
   * - Frame ending while a command is outstanding
     - The frame is dropped and STATUS.ring_overrun is set.
   * - Ring frame during ``rst_n``
     - Ignored in full.
   * - Memory command during dp_reset or the clear after it
     - Refused with the error bit.
   * - ``rst_n`` during a slot or command crossing between clocks
     - The transfer is lost. Both sides of every toggle crossing are
       cleared together, so no stale transfer appears after the reset.
   * - tdm_reset during a slot hand-off
     - The slot is discarded. The window in progress continues without it,
       and the window boundaries, which follow the fundamental's phase, do
       not move.
   * - COMMAND.clear_status and a new sticky event in the same cycle
     - The event's bit stays set.
   * - Several COMMAND bits in one write
     - As given for COMMAND in section 4.
