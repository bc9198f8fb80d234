Idle power, run sign7
=====================

Run sign7 (commit 0db7d49) was simulated on its final netlist in two bench runs, and each run's activity was read into the routed chip at the power corner with its extracted parasitics. Standard-cell power is the sum of the sequential, combinational and clock groups, so macros and pads are left out. The specification allows the idle state 15% of full load.

1. Results
----------

The table below gives the standard-cell power of each state, as signoff/check_idle_power.py judges it.

=========  ==============  ===================  ======================  ======
State      Bench run       Standard cells (mW)  Share of full load (%)  Result
=========  ==============  ===================  ======================  ======
idle       +test=idle                    5.915                    13.7  met
full load  +test=workload               43.037                   100.0
=========  ==============  ===================  ======================  ======

The full-load figure averages the whole workload run, its power-up, table loads and filter fill included. Over the workload's power window alone (2582.7 to 4166.7 us) sign-off's power check gives the standard cells 77.938 mW, against which the idle state would take 7.6%.

2. Activity
-----------

Each state is the whole bench run, from power-up to its end. In the idle run the generator is triggered once and stopped at once, then stays stopped with the outputs muted while the ADC's TDM stream runs and the host writes and reads registers over the ring. The workload run loads the tables and plays all channels at full scale, first without and then with adaptation. The runs reported the lines below.

The idle run:

- ``idle: clk 8.138 ns at 3.330, tdm_bclk 40.690000 ns at 28.331, ring_clk 50.0 ns at 40.889``
- ``24.541 us  trig held high without tables``
- ``38.941 us  continuous register reads``
- ``idle: 0 errors at 1027.7 us``
- activity /var/cache/ldg/sign7p/checks/power/idle.saif scope bench_activity/bench/dut
- parasitics /var/cache/ldg/sign7/build/signoff/ldg_chip/parasitics/slow_1p08V_125C.spef
- annotated 268476 cell pins, 20580 activity entries matched no pin

The workload run:

- ``workload: clk 8.138 ns at 3.330, tdm_bclk 40.690000 ns at 28.331, ring_clk 50.0 ns at 40.889``
- ``2050.041 us  full scale on four channels, adaptation off``
- ``2573.109 us  12800 run codes matched the model``
- ``2573.109 us  adaptation running``
- ``4166.691 us  figures``
- ``workload channel 0: H2 at the converter 283753 first, 102113 last``
- ``workload channel 1: H2 at the converter 296172 first, 72114 last``
- ``workload channel 2: H2 at the converter 325184 first, 83893 last``
- ``workload channel 3: H2 at the converter 340832 first, 110932 last``
- ``workload: 0 errors at 4171.5 us``
- activity /var/cache/ldg/sign7p/checks/power/workload.saif scope bench_activity/bench/dut
- parasitics /var/cache/ldg/sign7/build/signoff/ldg_chip/parasitics/slow_1p08V_125C.spef
- annotated 268476 cell pins, 20580 activity entries matched no pin

3. Split by unit
----------------

The table below gives the standard-cell power of each unit (the first instance below ``u_core``), of the cells that the layout flow added at the top level, and of fill and decap cells.

==================  =====  =========  ==============  ==============
Unit                Cells  Idle (mW)  Full load (mW)  Idle share (%)
==================  =====  =========  ==============  ==============
clock tree           1808      2.802          15.762            17.8
u_shaper             7663      0.017           6.032             0.3
top-level buffers    4012      2.016           3.582            56.3
u_corr              15263      0.028           2.869             1.0
u_tone               8258      0.011           2.739             0.4
g_channel[1].u_cic   2224      0.008           1.661             0.5
g_channel[0].u_cic   2256      0.008           1.603             0.5
g_channel[2].u_cic   2208      0.008           1.565             0.5
g_channel[3].u_cic   2250      0.008           1.563             0.5
ldg_core             4049      0.023           0.592             3.9
g_lane[1].u_lane     4889      0.006           0.547             1.1
g_lane[0].u_lane     4891      0.006           0.537             1.2
u_ring               2984      0.493           0.527            93.5
g_lane[3].u_lane     4858      0.006           0.517             1.2
g_lane[2].u_lane     4878      0.006           0.513             1.2
u_mbist               993      0.002           0.379             0.7
u_lms                4336      0.006           0.289             2.2
u_run_ctrl            435      0.195           0.208            93.7
u_hb_seq              502      0.001           0.177             0.6
u_tone_state          557      0.001           0.169             0.9
u_corr_sine           545      0.001           0.146             0.9
u_tone_sine           561      0.002           0.142             1.7
u_tone_param          551      0.001           0.128             1.0
u_tdm_rx              250      0.101           0.100           100.8
u_coef                178      0.000           0.099             0.4
u_corr_acc            233      0.001           0.086             0.7
u_hist3               187      0.001           0.086             0.7
u_hist0               230      0.002           0.085             1.9
u_hist2               198      0.001           0.085             0.7
u_hist1               238      0.001           0.083             0.9
u_clkrst               50      0.074           0.077            96.4
u_dac_s                47      0.037           0.046            81.4
u_dac_e                47      0.034           0.041            82.4
fill and decap      59952      0.004           0.004           100.0
==================  =====  =========  ==============  ==============

4. Split by clock
-----------------

The table below groups the cells by the clocks at their clock pins in the functional mode. ``clk, gated`` holds every cell in the fan-out of the root gate ``u_cg_run``, and ``clk, always on`` the rest of the main clock's cells, the tree from the pad to the root gate included. The root gate is a row of its own, and cells without a clock pin are data logic. A cell with two clocks is a test clock mux, which sees both at its inputs.

==============  ======  =========  ==============  =================
Clock            Cells  Idle (mW)  Full load (mW)  Share of idle (%)
==============  ======  =========  ==============  =================
clk, gated       12814      0.172          31.850                2.9
data logic      128094      0.106           5.535                1.8
clk, always on    1145      5.084           5.107               86.0
ring_clk           373      0.396           0.385                6.7
tdm_bclk           152      0.154           0.155                2.6
root gate            1      0.001           0.004                0.0
clk tdm_bclk         1      0.001           0.001                0.0
clk ring_clk         1      0.001           0.001                0.0
==============  ======  =========  ==============  =================

5. Not covered
--------------

The bench runs have no cell delays, so glitch power is left out. Only the functional mode at the slow corner was analysed. Cell pins without an entry in the activity file take the activity that the timer propagates to them.

This report was written by signoff/report_idle_power.py from /var/cache/ldg/sign7p/checks/power and /var/cache/ldg/sign7r/main/build/signoff/ldg_chip.
