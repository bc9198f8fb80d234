..
   Included in the specification under "Adaptation arithmetic". Section
   titles use '-' and subsections '.', as in the sample-path chapter.

The tone engine ``ldg_tone`` computes 36 tones in every sample period and
sums them into one signed 24-bit sample per channel. The analyzer's ADC
returns the generator's output on a four-slot TDM input, where ``ldg_tdm_rx``
hands each slot to ``clk`` as soon as it is complete. The correlator
``ldg_corr`` multiplies every sample by a Hann weight and by the sine and
cosine of each tone of its channel, and after each correlation window the LMS
updater ``ldg_lms`` moves the injection terms against the measured residual.
All arithmetic is two's complement and exact. The models ``ldg_tone.py`` and
``ldg_adapt.py`` reproduce every sample, sum, integrator and term bit for bit,
and ``gen_sine.py`` generates the sine table.


Number formats
--------------

The table below gives the format of every value that crosses a register or
memory boundary. A format Qm.f has m integer bits including the sign and f
fraction bits.

=========================  ======  ===========  ===============================================
Value                      Bits    Format       Notes
=========================  ======  ===========  ===============================================
phase, increment           48      unsigned     2^48 is a full turn
amplitude (k = 0)          16      Q1.15        channel full scale is 1.0
injection terms I, Q       16      Q1.15        of the injection full scale, 2^-6 of the channel
table lookup               24      Q1.23        magnitude at most 2^23 - 1
tone sample                24      Q1.23        saturated sum of 17 rounded terms
loop-phase offset          16      unsigned     2^16 is a full turn
reference phase            32      unsigned     upper 32 bits of a 48-bit phase
elapsed fraction u         19      signed       16 fraction bits of a sample period
Hann weight w              16      Q0.16        0 to 65535
weighted sample            24      Q1.23        sample times w, floor
correlator sum             48      signed       modulo 2^48
LMS integrator             48      Q16.32       saturating, the term is bits 47:32
=========================  ======  ===========  ===============================================


Sine table
----------

Word layout
...........

Both sine tables hold the same quarter wave in 256 words. Entry i covers the
angles (65536 i + F + 0.5) / 2^24 of a quarter turn for the 16-bit fraction
F, so that mirrored lookups fall exactly on each other. The table below gives
the fields of each word.

=======  ===========  =======================================================
Bits     Field        Meaning
=======  ===========  =======================================================
63:36    value v      unsigned, (2^28 - 32) sin at the start of the entry
35:14    slope s      unsigned, first-order term for F = 2^16
13:0     curvature c  unsigned magnitude of the second-order term, subtracted
=======  ===========  =======================================================

``gen_sine.py`` fits each entry by least squares, writes the words to
``tests/cases/sine_table.hex`` and checks all 2^24 entry and fraction pairs.
The largest error of the 23-bit magnitude is 0.571 LSB, of which 0.5 LSB is
the final rounding, and the largest magnitude is 2^23 - 1.

Lookup
......

A lookup takes a 26-bit phase p (quadrant p[25:24], entry p[23:16], fraction
p[15:0]). The cosine adds one to the quadrant. In quadrants 1 and 3 the
24 bits p[23:0] are inverted, and in quadrants 2 and 3 the result is negated.
With index i and fraction F after the inversion, the magnitude is::

    F2 = floor(F * F / 2^16)
    y  = v + floor(s * F / 2^16) - floor(c * F2 / 2^16)
    m  = floor((y + 16) / 32)                  (23 bits)

The tone engine looks up its 48-bit phase at bits 47:22. The correlator looks
up a 32-bit reference phase at bits 31:6.


Tone engine
-----------

Arithmetic
..........

Tone t = 9c + k of channel c reads its increment and amplitude (or in-phase
term I) from ``u_tone_param`` word t, and its phase and quadrature term Q
from ``u_tone_state`` word t. The phase read is the one used in this sample
period, and phase + increment (modulo 2^48) is written back. Each lookup is
multiplied by its 16-bit factor and rounded half up::

    k = 0:      r = floor((A * sin(phase) + 2^14) / 2^15)
    k = 1..8:   r = floor((I * sin(phase) + 2^20) / 2^21) + floor((Q * cos(phase) + 2^20) / 2^21)

The channel sample is the sum of the nine results, saturated to -2^23 and
2^23 - 1. The shift of 21 places the injection full scale at 2^-6 of the
channel full scale (-36 dBFS), so one term step is 2^-21 of full scale
(-126 dBFS). With the fundamental at 1 kHz full scale the largest spur of the
tone engine alone is -151 dBc.

Schedule
........

The tone engine issues tone t at cycle 4t of the sample period (t = 0 to 35)
and never waits, because it is the highest-priority user of its three
memories. The table below gives its accesses for one tone, counted from the
issue cycle.

========  ==================  =================================================
Cycle     Port                Access
========  ==================  =================================================
4t        ``u_tone_param``    read word t (increment, A or I)
4t        ``u_tone_state``    read word t (phase, Q)
4t + 4    ``u_tone_sine``     read the sine entry
4t + 5    ``u_tone_state``    write phase + increment, mask bits 47:0
4t + 6    ``u_tone_sine``     read the cosine entry (harmonics only)
========  ==================  =================================================

The write-back cycle is ``TONE_WB`` = 5. The mask leaves bits 63:48, so an
LMS or ring write of Q between the read and the write-back is kept. The
tone engine therefore occupies ``u_tone_state`` in cycles 4t and 4t + 5,
which are 0 and 1 modulo 4, and leaves cycles 2 and 3 modulo 4 to the other
users. Read data are used two cycles after the request, as the wrappers
register them.

Lookup j (j = 0 to 71, sine and cosine of tone j/2 in turn) is read in cycle
E = 2j + 4. Each lookup has two cycles in every stage, so every multiplier
takes one 8-bit digit of its second factor per cycle and keeps the partial
product as a sum and a carry vector. The table below gives the stages,
counted from E. A stage that ends with a carry-save result is followed by
a stage with one carry-propagate adder, so that no stage holds both.

==========  =================================================================
Cycles      Work
==========  =================================================================
E, E+1      F x F, low and high digit of F
E+2         F2 = floor(F x F / 2^16)
E+2, E+3    s x F, and c x F2 from E+3 (table word from the read in E)
E+4, E+5    slope and curvature terms, v + slope + 16
E+7         m = (v + slope + 16 - curvature) / 32
E+8, E+9    m x abs(factor), low and high digit
E+10, E+11  sign, rounding and shift, with the negation in the carry-save sum
E+12        channel sum
E+13        saturated channel sample
==========  =================================================================

The sine wrapper holds its read data until the next read, and the tone
engine is the only reader of ``u_tone_sine`` in RUN, so the word read in E
is used in both E+2 and E+3. The last lookup of channel 3 (j = 71) reaches
its channel register at the end of cycle 159, and ``tone_valid`` is high
during cycle 160 (``TONE_VALID_CYC``). ``tone_sample`` is the four channel
registers. It is valid in the ``tone_valid`` cycle, in which the filter lanes
load it, and channel 0 changes again from cycle 52 of the next period. The
model function ``tone_run(param, state, table, periods)`` returns the
samples of each period and the state memory after the last.

Run and clear
.............

The issue, write-back, lookup and channel registers change only while
``run`` is high. The carry-save registers of the multipliers load in every
cycle, and their contents are used only in the two cycles after a lookup,
so the ``clear`` pulse at every start needs to empty only the lookup valid
bit, ``tone_valid`` and the channel samples. A stop in the middle of
cycles 0 to 145 leaves the tones whose phase write-back (cycle 4t + 5) ran
before the datapath halted advanced by one sample, and the others not, so the
host writes every phase before the next start when the tones must keep their
relation.

Ports
.....

The table below gives the ports of ``ldg_tone``.

===================  ===  ====  ============================================
Port                 Dir  Bits  Function
===================  ===  ====  ============================================
clk, rst_n           in   1     ``clk_run``, asynchronous reset
run, clear           in   1     advance enable, synchronous clear
cyc                  in   10    cycle of the sample period, 0 to 639
param_req, _addr     out  1, 6  ``u_tone_param`` read
param_gnt, _rdata    in   1,64  grant (always with the request), read data
state_req, _we       out  1     ``u_tone_state`` request, write enable
state_addr           out  6     word
state_wdata, _wmask  out  64    phase write-back, mask 0x0000_FFFF_FFFF_FFFF
state_gnt, _rdata    in   1,64  grant, read data
sine_req, _addr      out  1, 8  ``u_tone_sine`` read
sine_gnt, _rdata     in   1,64  grant, read data
tone_valid           out  1     high in cycle 160 of every sample period
tone_sample          out  96    channel c in bits 24c+23:24c, valid with tone_valid
===================  ===  ====  ============================================

An assertion fails if one of the three requests is not granted in its cycle.


TDM receiver
------------

Frame
.....

A frame has 128 bit clocks. ``tdm_fs`` is high for one bit clock with the
MSB of slot 0, and both inputs are sampled on the rising edge of
``tdm_bclk``. Slot s occupies frame bits 32s to 32s + 31: a signed 24-bit
sample MSB first, then 8 ignored bits. Slot s carries channel s. The bit
counter restarts at every ``tdm_fs``, so a frame sync at any position
realigns the receiver, and no slot is handed over before the first frame
sync after ``rst_tdm_n``.

Hand-off
........

When frame bit 32s + 23 is in, the sample and its slot number are loaded
into a holding register, marked valid, and a toggle flips. The holding
register then stays unchanged for 32 bit clocks. On ``clk_aon`` the toggle
passes ``ldg_sync``, and the edge after it copies the held slot. The copy is
accepted only while ``run`` is high, and only if it is slot 0 or the slot
that follows the previous accepted one. Accepting therefore begins at the
first slot 0 handed over in RUN, a frame with a missing slot is dropped from
the gap to its end, and ``slot_valid`` pulses for one cycle with the slot.
``frame_seen`` is set by the first slot copy after the receiver leaves reset,
which is slot 0 of the first frame, about 24 bit clocks after its ``tdm_fs``.
It stays set until the receiver's next reset.

A reset of either side alone can let the far side see one stale toggle edge.
After a bit-clock reset the copied valid mark is 0, and after a ``clk``
reset ``run`` is low for the whole clear sequence, so that edge is
discarded in both cases.

Ports
.....

The table below gives the ports of ``ldg_tdm_rx``.

==================  ===  ====  =========================================
Port                Dir  Bits  Function
==================  ===  ====  =========================================
clk_tdm, rst_tdm_n  in   1     bit clock (muxed ``tdm_bclk``), its reset
tdm_fs, tdm_sd      in   1     frame sync and serial data
clk, rst_n          in   1     ``clk_aon`` and its reset
run                 in   1     slots are accepted only while high
slot_valid          out  1     one-cycle pulse per accepted slot
slot_chan           out  2     slot number, the channel
slot_data           out  24    signed sample
frame_seen          out  1     a slot was handed over since reset
==================  ===  ====  =========================================


Correlator
----------

The correlator handles one slot at a time. The cycle in which ``slot_valid``
is high is the slot's hand-off cycle H, and its sample period and ``cyc``
value at H are the hand-off period and E.

Hand-off time
.............

The ADC clock is asynchronous, so E moves in whole cycles while the true
sampling instant moves smoothly, and the synchronizer adds up to one cycle of
jitter. A reference taken from E alone leaks the fundamental into the
harmonic sums at about -93 dB of a full-scale harmonic at 1 kHz and -81 dB
at 10 kHz with the ADC clock 50 ppm off. A second-order tracker of the slot-0
hand-off time therefore smooths it. Its estimate T has 16 fraction bits of a
cycle and its frame period P 24. Both count on the 16-bit cycle counter
``now``, which is cleared at the start and counts every RUN cycle. At every
slot 0, handed off at ``now`` = h::

    predicted = T + floor(P / 2^8)                    (modulo 2^32)
    error     = h * 2^16 - predicted                  (signed 32 bits)
    if not locked or |error| > 64 * 2^16:  T = h * 2^16,  P = 640 * 2^24
    else:                                  T = predicted + floor(error / 2^8)
                                           P = P + floor(error / 2^10)

Every slot of channel c then takes the offset
d = floor((T + 160 c * 2^16 - h * 2^16) / 2^8), in 1/256 cycle, where h is
``now`` at that slot's own hand-off, and the elapsed fraction of the sample
period is::

    t256 = (256 E + d)  as a signed 20-bit value
    u    = floor(t256 * 13107 / 2^15)                 (16 fraction bits)

The tracker settles within about 2,000 frames and after that takes the
leakage below -114 dB (section on model results below).

Reference phase
...............

For tone t = 9c + k the correlator reads the increment from ``u_tone_param``
word t, the phase from ``u_tone_state`` word t and the loop-phase offset of
channel c from word 36 + k. The stored phase can already hold the next
period's value, because the tone engine writes tone t back at cycle 4t + 5.
The correlator therefore counts the write-backs since the start of the
hand-off period. With r the grant cycle of the phase read and W the number
of period ends between H and r (0 or 1)::

    n     = W + (1 if cyc(r) > 4t + 5 else 0)
    start = phase - n * increment                     (48 bits)
    adv   = floor(increment[47:24] * u / 2^8)         (modulo 2^32)
    a     = start[47:16] + adv                        (modulo 2^32)
    ref   = a + offset * 2^16                         (modulo 2^32)

The result does not depend on when the reads are granted, so the model
computes ``start`` directly as the phase of the hand-off period. The
fundamental's phase without offset, a for k = 0, gives the window and the
weight.

Window
......

Each channel has a state (IDLE, ARMED, ACTIVE), its previous phase
theta = a[31:16] of the fundamental, a wrap count m (8 bits), an active bank
and a first-slot flag. A wrap is a slot whose theta is below the previous
one. After the clear every channel is IDLE with bank 0 active. The table
below gives the rule applied at each slot of the channel, with
N = 2^window_log2.

==========  ======================  ========================================
State       Condition               Action
==========  ======================  ========================================
IDLE        any                     record theta, go to ARMED, no sums
ARMED       no wrap                 record theta, no sums
ARMED       wrap                    go to ACTIVE, m = 0, next slot is first
ACTIVE      any                     m' = m + wrap, accumulate with m'
ACTIVE      wrap and m' >= N        last slot: switch bank, m = 0, window end
==========  ======================  ========================================

A window therefore starts at the first slot after a wrap and ends with the
slot that completes the N-th wrap, and it spans N periods of the fundamental
whatever the ADC clock. The first slot of a window writes its terms, and the
others add them. window_log2 must be at least 1, because the weight of a
single period spreads the fundamental over the second harmonic (-17.7 dB).

Weight and sums
...............

The Hann weight comes from a cosine lookup of the angle::

    angle = ({m'[7:0], a} >> window_log2)[31:0]
    w     = floor((2^23 - cos(angle)) / 2^8)          (0 to 65535)
    xw    = floor(x * w / 2^16)

For each tone k = 0 to 8 the sums of the active bank b are::

    I += floor(xw * sin(ref) / 2^S),   Q += floor(xw * cos(ref) / 2^S)
    S  = 20 for k = 0,   S = 2 for k = 1..8

Sums are kept modulo 2^48. The running sum of a harmonic can pass 2^47 on
the way, because the fundamental's products do not cancel until the window
is complete, and the modular sum is still exact at the window end. A final
value above 2^47 in magnitude would wrap, which limits the residual that
the LMS can correct (section on loop gain and limits below).

Word map
........

The table below gives the words of ``u_corr_acc``.

===================================  ===========================================
Words                                Contents
===================================  ===========================================
72b + 18c + 2k + 0                   bank b, channel c, tone k, I sum
72b + 18c + 2k + 1                   bank b, channel c, tone k, Q sum
144 + 16c + 2(k - 1) + 0             channel c, harmonic k = 1..8, I integrator
144 + 16c + 2(k - 1) + 1             channel c, harmonic k = 1..8, Q integrator
208 to 255                           unused
===================================  ===========================================

Schedule and window end
.......................

A slot's processing starts in cycle H + 1. The tracker update and u take
13 steps on one 32-bit adder, ending with abs(u) and its sign. From H + 2
the correlator reads, for each tone in turn, the increment and the phase
(in the same cycle where both are granted), then the offset word. The first
offset read waits for step 10, so that u is ready when the first reference
reaches the multiplier. Requests to ``u_tone_param`` and ``u_tone_state``
wait for their grants.

One multiplier of a 24-bit factor by 12-bit digits serves three uses in
turn: the advance (the increment's upper half times u), the weighted sample
(x times w) and every sum (the weighted sample times the table value). It
takes two cycles per product and gives the 48-bit two's-complement value of
the signed product two cycles later. One table interpolator of the same
form as the tone engine's serves the weight lookup and the 18 sum lookups.
Because one tone's offset read follows its phase read, tones enter the
reference pipeline at least two cycles apart, and lookups are issued at
least two cycles apart, so every stage holds its value for the two cycles
that its digits need.

Six stages turn each tone's three words into its reference phase, which is
kept in a file of nine 26-bit entries (the fundamental's 32 bits are kept
in full). When all nine are present, the window rule is applied over two
cycles, the weight lookup is issued, and the 18 sine and cosine lookups
follow 6 cycles later, two cycles apart. Each sum is read from
``u_corr_acc`` 8 cycles after its lookup and written 13 cycles after it, so
reads fall on one cycle parity and writes on the other and the correlator
never meets itself on that port. It is the highest-priority user of
``u_corr_sine`` and ``u_corr_acc``, and an assertion fails if either grant
is missing. As in the tone engine, the sine wrapper's held read data are used
in the two cycles after each read.

The window-end event (``end_valid`` with channel and bank) is raised in the
cycle after the last sum of the window's last slot is written. ``end_age``
then counts the cycles from H to that cycle. In the unit test, with a
quarter of the remaining ``u_tone_param`` and ``u_tone_state`` grants
withheld at random, it reached 143 cycles, and a slot's work always ended
before the next slot, which comes at least 158 cycles later. A slot handed
off while the previous one is still in work is lost, and an assertion
fails.

Ports
.....

The table below gives the ports of ``ldg_corr``.

====================  ===  =====  ==========================================
Port                  Dir  Bits   Function
====================  ===  =====  ==========================================
clk, rst_n            in   1      ``clk_run``, asynchronous reset
run, clear            in   1      advance enable, synchronous clear
cyc                   in   10     cycle of the sample period
slot_valid            in   1      slot hand-off from ``ldg_tdm_rx``
slot_chan, slot_data  in   2,24   channel, signed sample
window_log2           in   3      window of 2^window_log2 periods
sine_req, _addr       out  1, 8   ``u_corr_sine`` read
sine_gnt, _rdata      in   1,64   grant, read data
param_req, _addr      out  1, 6   ``u_tone_param`` read (increments)
param_gnt, _rdata     in   1,64   grant, read data
state_req, _addr      out  1, 6   ``u_tone_state`` read (phases, offsets)
state_gnt, _rdata     in   1,64   grant, read data
acc_req, _we, _addr   out  1,1,8  ``u_corr_acc`` access
acc_wdata, _wmask     out  48     sum, mask all ones
acc_gnt, _rdata       in   1,48   grant, read data
end_valid             out  1      window end, one-cycle pulse
end_chan, end_bank    out  2, 1   channel and the bank just closed
end_age               out  16     cycles since the hand-off of the last slot
====================  ===  =====  ==========================================


LMS updater
-----------

Update
......

At each window end the LMS takes the event if CONTROL.adapt_en is set, and
keeps it with lms_shift L and an age counter that continues from
``end_age``. It serves one channel at a time, the lowest-numbered pending
channel first. For each harmonic k = 1 to 8 of channel c it reads the I and
Q sums of the closed bank and the two integrators, and then::

    integrator = saturate48(integrator - floor(sum / 2^L))
    term       = integrator[47:32]

It writes both integrators back, the I term into ``u_tone_param`` word t
bits 63:48 and the Q term into ``u_tone_state`` word t bits 63:48, each with
the mask 0xFFFF_0000_0000_0000, so neither write can undo a phase or an
increment. Every request is held until its grant. Because a ring write of a
term also loads its integrator with the term in bits 47:32, the first update
after a host write continues from the host's term.

Term interlock
..............

The ring writes a harmonic's term field and then its integrator, two
accesses that must not interleave with the LMS update of any harmonic. Two
registered signals keep them apart:

* The ring sets ``host_term_busy`` only in a cycle after one in which it saw
  ``lms_term_busy`` low, makes its first access no earlier than the first
  cycle in which ``host_term_busy`` is high, and clears it after its second
  access is granted.
* The LMS sets ``lms_term_busy`` one cycle before it decides to start a
  harmonic, and starts it only if ``host_term_busy`` is then low. Otherwise
  it clears ``lms_term_busy`` and tries again once ``host_term_busy`` is low.
  When it starts, ``lms_term_busy`` stays high from before the harmonic's
  first read until its last term write is granted, and it is low for at
  least one cycle before the next harmonic.

So when both claim in the same cycle the ring goes first, and neither side
can wait on the other for longer than one harmonic update or one ring
sequence. An assertion in the LMS fails if ``host_term_busy`` is high while
the LMS is inside a harmonic. The input defaults to low where it is left
unconnected.

Latency
.......

The adaptation latency is the number of cycles from the hand-off cycle H of
the window's last slot to the cycle in which the last of the channel's writes
is granted. It is written to ``adapt_latency`` with a one-cycle
``latency_valid`` pulse, and ``adapt_late`` pulses with it when the latency is
above 640. An assertion in the RTL fails above 640. The budget is made up as
follows: the correlator's last slot takes at most about 145 cycles to its
window end, one channel's update takes 48 ``u_corr_acc`` accesses and 16
term writes, about 120 cycles with the two claim cycles of each harmonic and
the correlator holding the port for a slot in between, and a second channel
whose window ended one slot earlier can be ahead in the queue for about as
long. In the unit test, with ages up to 120 cycles, a second channel queued
behind the first, a third to a half of the grants withheld at random and
host term sequences on ``host_term_busy`` in one cycle in eight while
``lms_term_busy`` is low, the largest latency was 374 cycles.

Ports
.....

The table below gives the ports of ``ldg_lms``.

=====================  ===  =====  =====================================
Port                   Dir  Bits   Function
=====================  ===  =====  =====================================
clk, rst_n             in   1      ``clk_run``, asynchronous reset
run                    in   1      a low level drops pending updates
adapt_en, lms_shift    in   1, 5   taken at each window end
end_valid              in   1      window end from ``ldg_corr``
end_chan, end_bank     in   2, 1   channel and closed bank
end_age                in   16     cycles since the last slot's hand-off
acc_req, _we, _addr    out  1,1,8  ``u_corr_acc`` access
acc_wdata, _wmask      out  48     integrator, mask all ones
acc_gnt, _rdata        in   1,48   grant, read data
param_req, _we, _addr  out  1,1,6  ``u_tone_param`` term write
param_wdata, _wmask    out  64     I term in 63:48, mask 63:48
param_gnt              in   1      grant
state_req, _we, _addr  out  1,1,6  ``u_tone_state`` term write
state_wdata, _wmask    out  64     Q term in 63:48, mask 63:48
state_gnt              in   1      grant
host_term_busy         in   1      ring term sequence under way
lms_term_busy          out  1      LMS harmonic update under way
adapt_latency          out  16     last latency in cycles
latency_valid          out  1      pulse when adapt_latency is new
adapt_late             out  1      pulse with a latency above 640
=====================  ===  =====  =====================================


Loop gain and limits
--------------------

With the reference aligned to the harmonic, a residual of amplitude r (in
LSB of the 24-bit sample, seen at the ADC with path gain g) gives a sum of
about r g Nw 2^19 over a window of Nw samples. One term step moves the
output by 4 LSB, and the integrator holds 2^32 per step, so the residual
falls by the loop gain::

    G = g * Nw * 2^-(11 + lms_shift) * cos(phase error)

per window. The update converges for 0 < G < 2, and the host sets lms_shift
to keep G near 0.5, so Nw from 2^10 to 2^14 suits lms_shift 0 to 4. At
1 kHz a window of 8 periods has Nw = 1,536 and G = 0.75 with lms_shift 0.
The loop-phase offset of each tone must bring the phase error within plus or
minus 60 degrees. It is set from a calibration, for instance by injecting a
known I term on every harmonic, reading the sums of one window, and taking
the offset as the angle of (I, Q) in 1/2^16 turns.

The final harmonic sum wraps when r g Nw exceeds about 2^28, which is
-30 dBFS at Nw = 2^10 and -42 dBFS at Nw = 2^12, so the host should choose
window_log2 for a short window while large residuals are expected. The
fundamental's sums (k = 0) stay exact for windows up to 2^23 samples.


Memory accesses
---------------

The table below gives the accesses of these units in one sample period. The
busiest period is the one in which every channel's window ends.

==================  ===========================================================  =======
Memory              Accesses per sample period                                   Cycles
==================  ===========================================================  =======
``u_tone_sine``     tone engine: 4 fundamentals x 1 + 32 harmonics x 2           68
``u_corr_sine``     correlator: 4 slots x (18 lookups + 1 weight)                76
``u_tone_param``    tone engine 36 reads, correlator 36 reads, LMS 32 writes     104
``u_tone_state``    tone engine 36 reads and 36 write-backs, correlator 36       176
                    phases and 36 offsets, LMS 32 writes
``u_corr_acc``      correlator 4 slots x 18 sums x (read + write), LMS 4 x 48    336
==================  ===========================================================  =======

The largest share is 336 of 640 cycles (52.5%), under the limit of three
quarters. Within a period the tone engine uses ``u_tone_state`` in cycles 0
and 1 modulo 4 of cycles 0 to 145 only, so the correlator and the LMS get at
least half of every four cycles there and all cycles elsewhere.


Model results
-------------

``ldg_adapt.py`` runs the loop of one channel with the tone-engine model, an
interpolation-filter delay of 72.37 sample periods, a DAC nonlinearity with
second to fifth-order terms, an ADC at 192 kS/s on its own clock, the
correlator and the LMS. It first sets the loop-phase offsets from two windows
with plus and minus injections on every harmonic, then adapts for 40 windows
of 8 periods at 1 kHz. The table below gives the harmonic levels at the ADC,
fitted by least squares over 8,192 samples.

==============  ======  ======  ======  ======  ======  ======  ======  ======
dBFS            H2      H3      H4      H5      H6      H7      H8      H9
==============  ======  ======  ======  ======  ======  ======  ======  ======
before          -80.7   -94.5   -114.1  -126.9  -158.3  -155.9  -167.1  -166.1
after, locked   -163.7  -140.7  -142.5  -137.4  -159.2  -140.0  -144.4  -138.0
after, +50 ppm  -141.0  -150.0  -134.7  -140.1  -138.8  -146.0  -138.2  -161.8
==============  ======  ======  ======  ======  ======  ======  ======  ======

The residual after adaptation lies between -134 and -164 dBFS, which is the
dither of terms whose step is -126 dBFS. The delay rotates H4 by 182 degrees,
so without the offsets that harmonic would diverge.

The leakage of a full-scale fundamental into the harmonic sums, as the
largest harmonic sum relative to that of a full-scale harmonic, is given in
the table below for windows in which the tracker has settled.

=========================  ========  ========  ========
Fundamental, window        locked    +50 ppm   -50 ppm
=========================  ========  ========  ========
1000 Hz, 8 periods         -148.1    -121.0    -122.8
997.3 Hz, 4 periods        -119.9    -118.2    -117.7
10000 Hz, 32 periods       -118.3    -114.6    -114.1
1000 Hz, 1 period          -17.7     -17.7     -17.7
=========================  ========  ========  ========

The model runs with ``python3 model/ldg_adapt.py`` in about 25 seconds.
