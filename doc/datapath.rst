..
   Included in the specification under "Sample-path arithmetic". Section
   titles use '-' and subsections '.', as in the adaptation chapter.

Each channel turns one signed 24-bit tone sample per sample period into 128
DAC codes. Two half-band interpolators (HB1 and HB2) raise the rate from
192 kS/s to 768 kS/s, a fifth-order CIC raises it by 32 to 24.576 MS/s, and
a noise shaper of order ``NS_ORDER`` reduces each sample to a 6-bit code. All
arithmetic is two's complement and exact, so the reference model reproduces
every code. The table below lists the stages of one channel.

=============  ==========  ===========  ===========  =====================================
Stage          Unit        Rate in      Rate out     Work per sample period
=============  ==========  ===========  ===========  =====================================
HB1            hb_lane     192 kS/s     384 kS/s     128 multiply-accumulates, 1 write
HB2            hb_lane     384 kS/s     768 kS/s     2 x 32 multiply-accumulates, 2 writes
CIC            cic         768 kS/s     24.576 MS/s  4 comb passes, 128 integrator steps
Noise shaper   shaper      24.576 MS/s  24.576 MS/s  128 loop iterations
=============  ==========  ===========  ===========  =====================================

The filter sequencer ``ldg_hb_seq`` drives the four lanes ``ldg_hb_lane`` in
lockstep, one coefficient per cycle for all of them. Every register of the
sample path is on ``clk_run``. It changes only while ``run`` is high, and the
one-cycle ``clear`` pulse at every start returns it to zero (the shaper's code
registers to 32).


Number formats
--------------

The table below gives the format of every value that crosses a register
boundary. A format Qm.f has m integer bits including the sign and f fraction
bits. Full scale is 1.0 for samples and one quantizer step for shaper values.

======================  ==========  ===========  =========================================
Value                   Bits        Format       Notes
======================  ==========  ===========  =========================================
tone sample             24          Q1.23        from the tone engine, already saturated
HB coefficient          22          Q1.21        stored sign-extended in a 32-bit word
HB accumulator          48          Q4.44        carry-save, rounding constant preloaded
HB1 and HB2 outputs     24          Q1.23        rounded and saturated
CIC comb                29          Q6.23        modulo 2^29
CIC integrators         44          Q1.43        modulo 2^44, after the gain of 2^20
CIC output              26          Q1.25        integrator bits 43:18
shaper input u          40          Q20.20       in quantizer steps
shaper states           40          Q20.20       clamped to their own range
shaper sum y            40          Q20.20       quantizer input plus 0.5
quantizer level         6           integer      -32 to 31
DAC code                6           unsigned     level + 32, mute code 32
======================  ==========  ===========  =========================================


Half-band interpolators
-----------------------

Coefficients
............

HB1 has 255 taps and HB2 63 taps. Both are Kaiser-windowed half-band designs
(beta 12 for HB1, 13 for HB2) with an interpolation gain of 2, so the centre
tap is exactly 1 and every other even offset from the centre is 0. The
remaining taps form one polyphase branch of 128 (HB1) or 32 (HB2) taps, which
is symmetric, so 64 and 16 distinct values are stored. Each is rounded to a
multiple of 2^-21 and stored as a 22-bit value sign-extended to 32 bits. The
generated package ``ldg_coef_pkg`` holds the 80 words (``HB_COEF``). The host
loads them into ``u_coef`` before it sets tables_valid. The table below gives
the resulting responses.

======  ==========  ===============  ============  ====================
Filter  Passband    Passband ripple  Stopband      Stopband attenuation
======  ==========  ===============  ============  ====================
HB1     0 - 90 kHz  2.6e-6           from 102 kHz  111.8 dB
HB2     0 - 90 kHz  7.9e-7           from 294 kHz  122.1 dB
======  ==========  ===============  ============  ====================

Arithmetic
..........

For input x[n], HB1 produces two outputs. The branch output y1[2n] is the sum
over taps j = 0 to 127 of h1(j) x[n-j], where h1(j) is coefficient word
min(j, 127-j). The centre output y1[2n+1] is x[n-63], unchanged. HB2 works the
same way on its input x2[m] = y1[m] with taps j = 0 to 31, coefficient word
64 + min(j, 31-j), and centre output x2[m-15]. Samples before the start of a
run are zero.

Each product of a 24-bit sample and a 22-bit coefficient is exact. The
accumulator is 48 bits wide and starts each branch sum at 2^20, so the branch
output is floor((sum + 2^20) / 2^21), which rounds half up. It saturates to
-2^23 and 2^23 - 1. The centre output is neither rounded nor saturated.

Memory layout
.............

Each lane holds its histories in its own ``u_hist`` macro. Word (n mod 128)
holds HB1 input x[n] and word 128 + (m mod 32) holds HB2 input x2[m], in bits
23:0. Bits 31:24 of a history word are written as copies of bit 23 and are
never used. Words 160 to 255 are unused. The clear sequence zeroes every word
before a start, and the sequencer's pointers restart at zero, so x[0] of a run
is written to word 0. The table below gives the coefficient words.

==========  ==================  ==========================================
Words       Contents            Read for tap j
==========  ==================  ==========================================
0 - 63      HB1 branch taps     word min(j, 127 - j), j = 0 to 127
64 - 79     HB2 branch taps     word 64 + min(j, 31 - j), j = 0 to 31
80 - 255    unused              never read by the sequencer
==========  ==================  ==========================================

Schedule
........

The sequencer counts cycles r from the cycle after ``tone_valid``, so r = 0 is
cycle 161 of the sample period. In each period it makes 195 accesses to each
history macro and 192 reads of ``u_coef``, one per cycle, as given in the table
below. A read in cycle r returns its data in cycle r + 2, and the
multiply-accumulate for that tap takes place in that cycle.

===========  ====================  ==========================================
Cycle r      Access                Use
===========  ====================  ==========================================
0            history write         x[n] to word n mod 128
1 - 128      history, coefficient  HB1 taps j = r - 1
66           (data of tap 63)      centre output y1[2n+1] captured
131 - 132    none                  final addition, rounding, saturation
133          history write         x2[2n] = y1[2n] to word 128 + (2n mod 32)
134 - 165    history, coefficient  HB2 taps j = r - 134
151          (data of tap 15)      y2[4n+1] = x2[2n-15] captured
166          history write         x2[2n+1] = y1[2n+1]
167 - 198    history, coefficient  HB2 taps j = r - 167
184          (data of tap 15)      y2[4n+3] = x2[2n-14] captured
168 - 169    none                  y2[4n] complete
201 - 202    none                  y2[4n+2] complete
===========  ====================  ==========================================

A lane hands its samples to the CIC in four fixed slots, with ``hb_valid``
high for one cycle at r = 11, 171, 331 and 491. These carry y2[4n-1], y2[4n],
y2[4n+1] and y2[4n+2], so the samples are 160 cycles apart. The slot at r = 11
of the first period of a run carries zero.


CIC interpolator
----------------

The CIC has five combs at 768 kS/s, zero insertion by 32 and five integrators
at 24.576 MS/s, with a differential delay of one. Its gain is 32^4 = 2^20, so
the 44-bit integrators (input width plus 20) can not overflow the true value,
and modulo arithmetic gives the exact result. All its taps are positive, so no
output exceeds the largest input times 2^20.

Each comb computes c_k = c_(k-1) - (previous c_(k-1)) in 29 bits. Every
subtraction is cut into pieces of 11, 11 and 7 bits, taken one cycle apart
from the lowest, with the borrow kept in a register. Piece q of comb k runs
in cycle H + k + q, where H is the ``hb_valid`` cycle, so the low 11 bits of
the comb result are complete at the end of cycle H + 5 and all 29 bits at the
end of cycle H + 7.

The integrators step once per 5 cycles. Every 44-bit integrator is cut into
four pieces of 11 bits, taken one cycle apart from the lowest, with the
carry kept in a register. In step s, piece q of integrator k adds the new
value of the same piece of integrator k - 1 (for k = 1, the comb result or
zero) in cycle 5s + k + q - 3, where cycle 0 is the first cycle of the run.
Step s therefore uses cycles 5s - 2 to 5s + 5. A comb result enters at the
first step s with 5s >= H + 8, and only at that step. The CIC output register
loads bits 43:18 of integrator 5 at the end of cycle 5s + 5, and it then
holds output c[s] for five cycles. At a start, the pieces of step 0 that
would fall before cycle 0 are not run. The cleared registers give the same
sums, because step 0 adds zero to zero.


Noise shaper
------------

Loop
....

The shaper is a chain of ``NS_ORDER`` integrators with feedforward weights
and a direct path from the input to the quantizer, so its signal transfer is
exactly one and the integrators carry only shaped error. For iteration k, with
states x_i and input u:

* y = u + 0.5 + sum over i of w_i x_i, the weighted terms formed as given below,
* level = floor(y) limited to -32 to 31, code = level + 32,
* x_1 = x_1 + u - level, and x_i = x_i + (x_(i-1) >>> s_i) for i >= 2,
* every new state clamped to its range.

All integrator updates use the old states. Each weight is a sum of at most
four signed digits, w_i = sum of d 2^-p with d = +1 or -1, and each term
d (x_i >>> p) is formed by an arithmetic right shift of the 40-bit state, so
the sum is exact in integers modulo 2^40. The right shifts s_i scale the
integrators so that every state peaks near 2^22 (four steps). The noise
transfer function is (1 - z^-1)^N / D(z), with all zeros at DC and the poles of
a Butterworth high-pass whose gain at half the code rate is 1.5.

Every sum is defined as the 40-bit sum. The hardware forms only the low
``SHAPER_SUM_BITS`` and ``SHAPER_UPDATE_BITS`` bits of the ``ldg_coef_pkg``
tables, because the states' clamps keep every magnitude below half of that
range, so the higher bits are copies of the sign.

Input scale
...........

The CIC output c, a 26-bit value with full scale 2^25, is scaled to the
stable input range R of the order: u = c - (c >>> 4) - (c >>> 6), so full scale
becomes 59/64 x 2^25 = 29.5 x 2^20, that is R = 29.5 steps. The HB outputs
saturate and the CIC can not exceed its input, so u never leaves -R to R, and
this is the input saturation ahead of the loop.

Coefficients by order
.....................

The table below gives the realised design for every accepted order. The
exact digits, shifts and clamps are the ``ldg_coef_pkg`` tables, which the
model design of the noise transfer function writes.

============  =============================================  ==========  ==========  ======  =========
Order         Weights w_1 to w_N (realised)                  In-band     Peak gain   Rows    Range R
============  =============================================  ==========  ==========  ======  =========
5             0.8086 0.3167 0.0741 0.01024 6.64e-4           -107.8 dB   1.501       22      29.5
6             0.8086 0.3206 0.07874 0.01257 1.23e-3 5.7e-5   -119.5 dB   1.500       26      29.5
7             0.8086 0.3223 0.08154 0.01398 1.63e-3 ...      -129.6 dB   1.499       30      29.5
8             0.8105 0.3242 0.08301 0.01495 1.91e-3 ...      -138.3 dB   1.501       34      29.5
============  =============================================  ==========  ==========  ======  =========

The in-band figure is the mean NTF power gain from 0 to 96 kHz, and the peak
gain is the NTF gain at half the code rate. Rows counts the carry-save inputs
of stage 1 (u, the constant and one row per digit). For order 7 the last two
weights are 1.19e-4 and 4.18e-6, and for order 8 the last three are 1.70e-4,
9.57e-6 and 2.63e-7. The state clamps are 2^23 to 2^25 (4 to 32 steps), and the
sums need 28 or 29 bits.

Pipeline
........

One shaper serves all four channels. The loop is five single-cycle stages,
and every channel passes through each stage once per DAC period, so the
channels follow one another through the pipeline one cycle apart. The loop
closes through the state registers without a multicycle path. The table
below gives the work of each step, including the two input steps ahead of
stage 1.

=======  ==================================================================
Step     Work
=======  ==================================================================
read     CIC output of the channel, carry-save rows and low 14 bits of u
scale    high bits of u, doubled while ``overload_test`` is set
1        carry-save tree of u, the rounding constant and all weighted terms
2        carry-propagate addition (low 20 bits with carry select), x_1 + u
3        quantizer with saturation, code register of the channel
4        integrator sums
5        state clamps, overload detector, state write
=======  ==================================================================

Channel c occupies step n in DAC phase (n + 2 + c) modulo 5, the read step
counting as n = -1 and the scale step as n = 0. The table below gives the
channel in every step by DAC phase (cycle modulo 5). Each step is idle in one
phase, marked with a dash.

=======  =====  =====  =====  =====  =====
Step     0      1      2      3      4
=======  =====  =====  =====  =====  =====
read     --     0      1      2      3
scale    3      --     0      1      2
1        2      3      --     0      1
2        1      2      3      --     0
3        0      1      2      3      --
4        --     0      1      2      3
5        3      --     0      1      2
=======  =====  =====  =====  =====  =====

Iteration j of channel c therefore reads c[j - 2] in cycle 5j - 4 + c,
quantizes in cycle 5j + c and writes its states in cycle 5j + 2 + c. Its
code register loads at the end of cycle 5j + c, after the launch edge of
code j - 1, so the codes of iteration j of all four channels are launched
together at the end of cycle 5j + 4. At a start the steps of iteration 0
that would fall before cycle 0 are not run. The cleared pipeline registers
give the same level and sums as those steps, because iteration 0 has zero
input and zero states.

Every state has a queue of four registers that moves one place in every
cycle of the run. Stage 5 writes position 0, stage 1 of the same channel
reads position 0 in the next cycle, and stage 4 reads position 3 three cycles
later, so each channel finds its own states without a multiplexer. The entry
written in the idle slot is read only by idle steps. The code register, the
overload count and the overload flag are held per channel, and every other
pipeline register is shared.

Overload
........

An iteration is in overload when its quantizer saturates (floor(y) outside
-32 to 31) or any of its new states hits a clamp. When OVERLOAD_COUNT = 8
iterations in a row are in overload, the states of the next iteration are
zero, the channel's bit of the ``overload`` output is set and stays set until
the next ``clear``, and from the next iteration on the code is 32. The
``overload`` bits change only at the end of DAC phase 0, so a trip in
iteration j is reported at the end of cycle 5j + 5 on every channel. The run
control mutes the channel, STATUS.overload is set for it at the end of cycle
5j + 6 and ``stat_fault`` rises at the end of cycle 5j + 7. The loop keeps
running, and the overload count restarts after each trip.

Inputs within the stable range do not cause overload. For orders 5 and 6
this holds for every input sequence, because the sum of the magnitudes of the
NTF impulse response (4.31 and 4.76) keeps the magnitude of y - u below 1.9 steps. For
orders 7 and 8 that bound (5.18 and 5.62) allows 2.1 and 2.3 steps, so the
claim rests on the stability runs, in which full-scale square waves and
full-scale white noise did not overload either. The detector is therefore a
guard against upsets of the state registers. The input ``overload_test``
doubles u, so a full-scale tone drives the quantizer into saturation and the
detector can be exercised from the host. Bit c is sampled with the CIC
output of channel c, in the read step.

Stability runs
..............

The model runs each order for 40,000 codes with sines of 1, 10, 40 and 90 kHz
and ramps to each DC end, at amplitudes from 26 to 32 steps in quarter steps.
The largest amplitude at which no input saturates the quantizer or hits a
clamp is the limit, and the stable input range R is one step below it. The
clamps sit four times above the largest state seen at R.


DAC output
----------

Each ``ldg_dac_out`` serves two channels on ``clk_aon``. At the launch edge
(the end of a cycle with ``dac_launch`` high, DAC phase 4), a channel's
register loads the shaper's code, or 32 while its ``mute`` bit is high. The
forwarded clock register loads ``dac_clk_next`` at every edge. These
registers have no reset, because a reset that cleared them at an arbitrary
time would move a code edge into the DAC's hold window (the run control
mutes at a launch edge instead). The code registers are defined from the
first launch edge after power-up, and the clock register from the first edge.


Latency
-------

The chain from tone sample to code is fixed. Let x[n] be the tone sample of
period n of the run (``tone_valid`` in cycle 640n + 160), y2 the HB2 output
stream, and c[s] the CIC output after integrator step s. Then:

* y2[k] enters the CIC at integrator step s = 32k + 68,
* code j is the shaper iteration j, whose input is u from c[j - 2] (zero for
  j < 2),
* code j is launched at the end of cycle 5j + 4 of the run.

The first code that depends on x[n] is code 128n + 70, launched at the end of
cycle 640n + 354, that is 194 cycles after its ``tone_valid`` cycle. The group
delay of the filters comes on top of this: 63.5 periods in HB1, 15.5 HB1
output samples (7.75 periods) in HB2 and 77.5 codes (0.6 period) in the
CIC. Because the sequencer starts from ``tone_valid`` and a comb result
waits for the next step, a different tone cycle TONE_CYC moves only the entry
step, which is ceil((TONE_CYC + 180) / 5) for y2[0].


Ports
-----

Every sample-path module on ``clk_run`` has the inputs ``clk``, ``rst_n``,
``run`` and ``clear``, and ``ldg_cic`` and ``ldg_shaper`` also ``cyc[9:0]``.
Every flip-flop of these modules has an asynchronous active-low reset to the
same value that ``clear`` loads.

The table below gives the ports of ``ldg_hb_seq``. All lane controls are
flip-flop outputs, high in the cycle r given in the schedule, and the
request outputs are gated with ``run``.

====================  ===  =====  ==================================================
Port                  Dir  Bits   Function
====================  ===  =====  ==================================================
tone_valid            in   1      restarts the schedule, r = 0 in the next cycle
coef_req, coef_addr   out  1, 8   coefficient read, one per multiply-accumulate
coef_gnt              in   1      must be high with every request
hist_req, hist_we     out  1, 1   history access of all four lanes
hist_addr             out  8      history word
hist_source           out  2      write data: 0 tone sample, 1 branch result, 2 centre
mac_valid, mac_first  out  1, 1   accumulate, or start a sweep
mac_second            out  1      the sweep is HB2 (start value for 32 products)
capture_odd           out  1      hold the HB1 centre output
capture_first         out  1      hold y2[4n+1]
capture_third         out  1      hold y2[4n+3]
final_low             out  1      low half of the final addition
final_high            out  1      high half, rounding and saturation
out_load, out_select  out  1, 2   load the hand-off register: 0 y2[4n-1], 1 result, 2 y2[4n+1]
====================  ===  =====  ==================================================

The table below gives the ports of ``ldg_hb_lane`` beyond the sequencer
controls, which it takes under the same names (the history controls with the
prefix ``ctl_``).

====================  ===  =====  ==================================================
Port                  Dir  Bits   Function
====================  ===  =====  ==================================================
tone_valid            in   1      loads tone_sample
tone_sample           in   24     this channel's tone sample
coef_rdata            in   32     coefficient word, two cycles after the read
hist_req, hist_we     out  1, 1   history access
hist_addr             out  8      history word
hist_wdata            out  32     sample sign-extended to 32 bits
hist_wmask            out  32     all ones
hist_gnt              in   1      must be high with every request
hist_rdata            in   32     history word, two cycles after the read
hb_valid              out  1      one cycle per hand-off slot
hb_sample             out  24     HB2 output, held for 160 cycles
====================  ===  =====  ==================================================

The table below gives the ports of ``ldg_cic`` and ``ldg_shaper``.

====================  ===  ======  ==================================================
Port                  Dir  Bits    Function
====================  ===  ======  ==================================================
hb_valid, hb_sample   in   1, 24   CIC input from the lane
out_sample            out  26      CIC output bits 43:18, new at the end of phase 0
in_sample             in   4 x 26  CIC output of channel c in bits 26c + 25 to 26c
overload_test         in   4       bit c doubles the input of channel c
code                  out  4 x 6   DAC code of channel c in bits 6c + 5 to 6c, new
                                   at the end of phase c
overload              out  4       bit c sticky until clear, mute request
====================  ===  ======  ==================================================

``ldg_cic`` and ``ldg_shaper`` hold their DAC phase in a one-hot register that
starts at phase 0 after ``clear`` and advances with ``run``. An assertion
checks it against ``cyc`` modulo 5 in every cycle of the run.

The table below gives the ports of ``ldg_dac_out``, which runs on ``clk_aon``
and has no reset.

====================  ===  =====  ==================================================
Port                  Dir  Bits   Function
====================  ===  =====  ==================================================
clk                   in   1      always-on clock
dac_launch            in   1      high in DAC phase 4, the codes load at its end
dac_clk_next          in   1      next value of the forwarded clock
mute                  in   2      per channel, load the mute code at the launch edge
code_a, code_b        in   6, 6   shaper codes
d_a, d_b              out  6, 6   code pins
dac_clk               out  1      forwarded clock
====================  ===  =====  ==================================================
