Idle power, run sign4c
======================

Run sign4c (commit 3bcabfd) was simulated on its final netlist in two bench runs, and each run's activity was read into the routed chip at the power corner with its extracted parasitics. Standard-cell power is the sum of the sequential, combinational and clock groups, so macros and pads are left out. The specification allows the idle state 15% of full load.

1. Results
----------

The table below gives the standard-cell power of each state, as signoff/check_idle_power.py judges it.

=========  ==============  ===================  ======================  ======
State      Bench run       Standard cells (mW)  Share of full load (%)  Result
=========  ==============  ===================  ======================  ======
idle       +test=idle                    4.986                    11.9  met
full load  +test=workload               41.815                   100.0
=========  ==============  ===================  ======================  ======

The full-load figure averages the whole workload run, its power-up, table loads and filter fill included. Over the workload's power window alone (2582.7 to 4166.7 us) sign-off's power check gives the standard cells 76.400 mW, against which the idle state would take 6.5%.

2. Activity
-----------

Each state is the whole bench run, from power-up to its end. In the idle run the generator is triggered once and stopped at once, then stays stopped with the outputs muted while the ADC's TDM stream runs and the host writes and reads registers over the ring. The workload run loads the tables and plays all channels at full scale, first without and then with adaptation. The runs reported the lines below.

The idle run:

- ``idle: clk 8.138 ns at 3.330, tdm_bclk 40.690000 ns at 28.331, ring_clk 50.0 ns at 40.889``
- ``24.541 us  continuous register reads``
- ``idle: 0 errors at 1013.3 us``
- activity /var/cache/ldg/sign4c/main/build/checks/power/idle.saif scope bench_activity/bench/dut
- parasitics /var/cache/ldg/sign4c/main/build/signoff/ldg_chip/parasitics/slow_1p08V_125C.spef
- annotated 266603 cell pins, 20583 activity entries matched no pin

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
- activity /var/cache/ldg/sign4c/main/build/checks/power/workload.saif scope bench_activity/bench/dut
- parasitics /var/cache/ldg/sign4c/main/build/signoff/ldg_chip/parasitics/slow_1p08V_125C.spef
- annotated 266603 cell pins, 20583 activity entries matched no pin

3. Split by unit
----------------

The table below gives the standard-cell power of each unit (the first instance below ``u_core``), of the cells that the layout flow added at the top level, and of fill and decap cells.

==================  =====  =========  ==============  ==============
Unit                Cells  Idle (mW)  Full load (mW)  Idle share (%)
==================  =====  =========  ==============  ==============
clock tree           1800      3.197          16.251            19.7
u_shaper             7621      0.018           5.976             0.3
u_corr              15330      0.024           2.839             0.8
u_tone               8206      0.011           2.795             0.4
top-level buffers    3662      0.692           1.964            35.2
g_channel[1].u_cic   2219      0.008           1.677             0.5
g_channel[0].u_cic   2245      0.009           1.586             0.6
g_channel[2].u_cic   2216      0.008           1.576             0.5
g_channel[3].u_cic   2229      0.008           1.560             0.5
g_lane[1].u_lane     4858      0.006           0.552             1.1
ldg_core             3920      0.023           0.546             4.1
g_lane[0].u_lane     4892      0.010           0.525             1.9
u_ring               2887      0.494           0.523            94.5
g_lane[3].u_lane     4866      0.006           0.517             1.2
g_lane[2].u_lane     4867      0.006           0.510             1.2
u_mbist               992      0.002           0.378             0.7
u_lms                4315      0.006           0.289             2.2
u_run_ctrl            411      0.202           0.216            93.5
u_hb_seq              511      0.001           0.177             0.6
u_tone_state          531      0.001           0.170             0.8
u_corr_sine           504      0.001           0.144             0.8
u_tone_sine           517      0.001           0.137             0.9
u_tone_param          510      0.001           0.124             1.0
u_tdm_rx              242      0.101           0.102            99.8
u_coef                181      0.000           0.096             0.5
u_hist3               188      0.003           0.093             2.8
u_corr_acc            234      0.001           0.085             0.7
u_hist1               236      0.001           0.084             0.9
u_hist0               217      0.001           0.082             0.9
u_hist2               178      0.001           0.080             0.7
u_clkrst               47      0.073           0.075            96.7
u_dac_s                43      0.034           0.042            81.1
u_dac_e                55      0.031           0.041            74.8
fill and decap      61327      0.004           0.004           100.0
==================  =====  =========  ==============  ==============

4. Split by clock
-----------------

The table below groups the cells by the clocks at their clock pins in the functional mode. ``clk, gated`` holds every cell in the fan-out of the root gate ``u_cg_run``, and ``clk, always on`` the rest of the main clock's cells, the tree from the pad to the root gate included. The root gate is a row of its own, and cells without a clock pin are data logic. A cell with two clocks is a test clock mux, which sees both at its inputs.

==============  ======  =========  ==============  =================
Clock            Cells  Idle (mW)  Full load (mW)  Share of idle (%)
==============  ======  =========  ==============  =================
clk, gated       12779      0.174          31.616                3.5
data logic      128801      0.097           5.464                2.0
clk, always on    1067      4.345           4.373               87.1
ring_clk           291      0.257           0.246                5.2
tdm_bclk           116      0.109           0.110                2.2
root gate            1      0.001           0.003                0.0
clk ring_clk         1      0.001           0.001                0.0
clk tdm_bclk         1      0.001           0.001                0.0
==============  ======  =========  ==============  =================

5. Not covered
--------------

The bench runs have no cell delays, so glitch power is left out. Only the functional mode at the slow corner was analysed. Cell pins without an entry in the activity file take the activity that the timer propagates to them.

This report was written by signoff/report_idle_power.py from build/checks/power and build/signoff/ldg_chip.
