Power by group, before and after the recovery
==============================================

Sign-off reports the tile's power as one total and four coarse groups. ``scripts/power_split.tcl`` (``make power-split``, run by ``make signoff`` after the record run) splits the same figure into the groups that a power change acts on, gives leakage at each corner of the kit, and splits the standard cells by flavour.

How it counts
-------------

The script reads what sign-off's power step reads: the SS libraries, the final database, the flow's SS extraction of the routed database (``build/flow/tmp/eco.spef`` up to the development run, ``build/flow/tmp/clock_reroute.spef`` since the clock reroute, which holds the same nets, capacitance and resistance as sign-off's extraction of the filled layout) and the per-pin activity of the workload run that the record run wrote (``build/signoff/pea_tile/activity/activity.tcl``). Every figure below is at SS on that activity, unless a column says otherwise. Sign-off adds a fixed allowance for each SRAM (``macro_mw`` of the limits, 14.5 mW for the ten banks), and the script adds it too. Leakage at TT and FF uses the kit's cell views of those corners with the same pin states. The SRAMs have a typical view only, so their power is an estimate and their leakage is the same at every corner.

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
   * - clock network
     - buffers and inverters that drive a net of the clock tree (``flow/clock_nets.tcl``)
   * - clock gates
     - ICG cells
   * - registers
     - scan flops
   * - hold, scan hops
     - hold cells between a scan flop and the SI pin of the next, as ``make scan-crossings`` walks them
   * - hold, functional
     - every other hold cell (named ``hold`` and a number, with or without a module path)
   * - SRAMs
     - the ``fakeram`` macros, with the allowance on its own line
   * - combinational
     - everything else: logic, repair buffers and tie cells, and the taps and fillers, which have no Liberty view

The run stops on a missing input, an instance without a Liberty view other than taps and fillers, an activity file that reaches fewer than 95% of the pins, a driver without wires, or group sums more than 0.01% off the timer's own totals. It stopped as it should on a missing activity file (exit status 1 in 0.2 s) and on an activity file that names no pin of the design (``reaches 0 of 297998 pins``).

Release 1.1
-----------

On the final database of release 1.1's second ``make signoff`` (8357209), the script gives 66.652 mW and 3.048 mW of leakage, which are sign-off's figures. Its groups add up to sign-off's own: clock 3.434 against 3.433 mW (clock network and gates, 534 instances in both), sequential 4.494, combinational 15.807 (our combinational and hold rows) and macro 42.918 mW. A copy that wrote every instance's power matched sign-off's per-instance table for all 86,787 instances with a Liberty view.

.. list-table:: Power at SS on the workload, release 1.1 (mW)
   :header-rows: 1

   * - Group
     - Instances
     - Switching
     - Internal
     - Leakage
     - Total
   * - clock network
     - 170
     - 1.326
     - 0.746
     - 0.006
     - 2.079
   * - clock gates
     - 364
     - 0.584
     - 0.740
     - 0.031
     - 1.355
   * - registers
     - 6,750
     - 0.666
     - 3.675
     - 0.152
     - 4.494
   * - hold, scan hops
     - 3,009
     - 0.040
     - 0.094
     - 0.004
     - 0.138
   * - hold, functional
     - 1,565
     - 0.037
     - 0.034
     - 0.003
     - 0.073
   * - SRAMs (Liberty)
     - 10
     - 0.196
     - 26.933
     - 1.289
     - 28.418
   * - SRAM allowance
     -
     -
     -
     -
     - 14.500
   * - combinational
     - 531,962
     - 6.773
     - 7.260
     - 1.564
     - 15.596
   * - total
     -
     - 9.621
     - 39.482
     - 3.048
     - 66.652

.. list-table:: Leakage by corner, release 1.1 (uW)
   :header-rows: 1

   * - Group
     - SS
     - TT
     - FF
   * - clock network
     - 6.0
     - 0.6
     - 0.3
   * - clock gates
     - 31.1
     - 3.1
     - 1.7
   * - registers
     - 151.8
     - 16.8
     - 9.5
   * - hold buffers
     - 6.3
     - 0.5
     - 0.3
   * - SRAMs (typical view)
     - 1,289.0
     - 1,289.0
     - 1,289.0
   * - combinational
     - 1,563.7
     - 237.4
     - 150.4
   * - total
     - 3,047.8
     - 1,547.4
     - 1,451.2

The 20,135 SLVT cells (23.2%) leak 1,298.4 uW at SS, 73.8% of the standard cells' leakage; the 22,829 LVT cells leak 402.2 uW and the 43,813 RVT cells 58.1 uW. The cells leak about seven times as much at SS as at TT, and less at FF than at TT because the kit's FF corner is at 0 C. The 4,574 hold buffers draw 0.211 mW in all.

Development run of release 1.2
------------------------------

The same script ran at the end of the development run's ``make signoff`` (``runs/release_1_2_development.rst``), on that run's final database and its record run's activity, in 374 s::

   power split: 63.458 mW at SS on the workload (48.958 from Liberty, 14.500 SRAM allowance), leakage 1.708 mW at SS, 1.333 at TT, 1.315 at FF, SLVT 1.2% of 83128 cells

Sign-off's record run gave 63.458 mW and 1.708 mW of leakage for the same database.

.. list-table:: Power at SS on the workload, before and after (mW)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Development run
     - Switching, internal, leakage after
   * - clock network
     - 2.079
     - 2.087
     - 1.332, 0.750, 0.006
   * - clock gates
     - 1.355
     - 1.350
     - 0.578, 0.740, 0.031
   * - registers
     - 4.494
     - 4.218
     - 0.682, 3.499, 0.036
   * - hold, scan hops
     - 0.138 (3,009 cells)
     - 0.004 (51 cells)
     - 0.003, 0.002, 0.000
   * - hold, functional
     - 0.073 (1,565 cells)
     - 0.022 (624 cells)
     - 0.012, 0.009, 0.000
   * - SRAMs with the allowance
     - 42.918
     - 42.916
     - 0.194, 26.933, 1.289 and 14.500
   * - combinational
     - 15.596
     - 12.861
     - 6.745, 5.772, 0.345
   * - total
     - 66.652
     - 63.458
     - 9.546, 37.704, 1.708

.. list-table:: Leakage by corner, before and after (uW)
   :header-rows: 1

   * - Corner
     - Release 1.1
     - Development run
     - Of which SRAMs (typical view)
   * - SS
     - 3,047.8
     - 1,708.1
     - 1,289.0
   * - TT
     - 1,547.4
     - 1,332.8
     - 1,289.0
   * - FF
     - 1,451.2
     - 1,315.4
     - 1,289.0

The standard cells' leakage at SS fell from 1,758.8 to 419.1 uW. The 1,010 cells still in SLVT (1.2%) leak 62.3 uW, the 21,026 LVT cells 253.6 uW and the 61,092 RVT cells 103.3 uW. Internal power fell by 1.8 mW as well, mostly in the logic (7.26 to 5.77 mW). Most of what is left is the SRAMs: 42.9 of 63.5 mW, and 1.29 of 1.71 mW of leakage, both from their typical view and the allowance.

Run at abbc472
--------------

The one ``make signoff`` from a clean clone at abbc472 (``runs/make_signoff_v1_2.rst``) ran the script on its final database with the clock reroute's extraction and its own record run's activity, in 238 s::

   power split: 63.460 mW at SS on the workload (48.960 from Liberty, 14.500 SRAM allowance), leakage 1.708 mW at SS, 1.333 at TT, 1.315 at FF, SLVT 1.2% of 83123 cells

.. list-table:: Power at SS on the workload, run at abbc472 (mW)
   :header-rows: 1

   * - Group
     - Instances
     - Switching
     - Internal
     - Leakage
     - Total
   * - clock network
     - 170
     - 1.332
     - 0.750
     - 0.006
     - 2.088
   * - clock gates
     - 364
     - 0.579
     - 0.740
     - 0.031
     - 1.350
   * - registers
     - 6,750
     - 0.682
     - 3.499
     - 0.036
     - 4.217
   * - hold, scan hops
     - 51
     - 0.003
     - 0.002
     - 0.000
     - 0.004
   * - hold, functional
     - 624
     - 0.012
     - 0.009
     - 0.000
     - 0.022
   * - SRAMs (Liberty)
     - 10
     - 0.194
     - 26.933
     - 1.289
     - 28.416
   * - combinational
     - 540,089 (464,925 of them taps and fillers)
     - 6.745
     - 5.773
     - 0.345
     - 12.863
   * - SRAM allowance
     -
     -
     -
     -
     - 14.500
   * - total
     -
     - 9.547
     - 37.706
     - 1.708
     - 63.460

Every group lies within 0.002 mW of the development run's (its report in that build, read after this run).

Release 1.2 run at f852058
--------------------------

The one ``make signoff`` from a clean clone at f852058 (``runs/make_signoff_v1_2.rst``), whose sign-off passed, ran the script on its final database with the clock reroute's extraction and its own record run's activity (290,678 of 290,678 pins), in 119 s::

   power split: 63.454 mW at SS on the workload (48.954 from Liberty, 14.500 SRAM allowance), leakage 1.708 mW at SS, 1.333 at TT, 1.315 at FF, SLVT 1.2% of 83117 cells

Sign-off's record run gave 63.454 mW for the same database. The run at a9e38a0 before it built the same final database (same ODB bytes) and printed the same line.

.. list-table:: Power at SS on the workload, release 1.1 and release 1.2 run at f852058 (mW)
   :header-rows: 1

   * - Group
     - Release 1.1, total
     - f852058, instances
     - f852058, switching
     - f852058, internal
     - f852058, leakage
     - f852058, total
   * - clock network
     - 2.079
     - 170
     - 1.331
     - 0.750
     - 0.006
     - 2.087
   * - clock gates
     - 1.355
     - 364
     - 0.578
     - 0.740
     - 0.031
     - 1.349
   * - registers
     - 4.494
     - 6,750
     - 0.682
     - 3.500
     - 0.037
     - 4.219
   * - hold, scan hops
     - 0.138 (3,009 cells)
     - 51
     - 0.003
     - 0.002
     - 0.000
     - 0.004
   * - hold, functional
     - 0.073 (1,565 cells)
     - 624
     - 0.012
     - 0.009
     - 0.000
     - 0.022
   * - SRAMs (Liberty)
     - 28.418
     - 10
     - 0.194
     - 26.933
     - 1.289
     - 28.416
   * - combinational
     - 15.596
     - 540,107 (464,949 of them taps and fillers)
     - 6.743
     - 5.769
     - 0.344
     - 12.856
   * - SRAM allowance
     - 14.500
     -
     -
     -
     -
     - 14.500
   * - total
     - 66.652
     -
     - 9.544
     - 37.703
     - 1.708
     - 63.454

.. list-table:: Leakage by corner, release 1.1 and release 1.2 run at f852058 (uW)
   :header-rows: 1

   * - Corner
     - Release 1.1
     - f852058
     - Of which SRAMs (typical view)
   * - SS
     - 3,047.8
     - 1,707.6
     - 1,289.0
   * - TT
     - 1,547.4
     - 1,332.7
     - 1,289.0
   * - FF
     - 1,451.2
     - 1,315.3
     - 1,289.0

By flavour at SS: 991 SLVT cells (1.2%) leak 60.9 uW, 21,069 LVT cells 254.5 uW and 61,057 RVT cells 103.2 uW.
