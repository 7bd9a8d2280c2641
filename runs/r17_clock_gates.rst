Release 1.3 clock gates
=======================

Release 1.3 gates the two clocks of every register file by its port
enables, as an ECO on each grade's released database (Design plan, section
Register-file clock gates). This record holds the ECO's layout, its timing
before and after, its power and its verification, all from the record run
of ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
5621251 (run record Release 1.3), in ``build/cg`` for 900 MHz and
``build/g1000/cg`` for 1.0 GHz. The released databases that the ECO
starts from were rebuilt in the same run.

.. image:: r17_layout.png

The 900 MHz ECO's finished layout, drawn by ``make cg_picture`` from
``build/cg/final.def`` of the record run, with the eighteen gates marked in
red. Each pair sits in the pin channel at the north end of its macro,
beside the macro's clock pins and its clock buffer.

Cells and nets
--------------

Listed by ``make cg_changes`` (``scripts/eco_changes.py``), which compares
the ECO's final DEF with the released final DEF by component and by the
pins of each net. No cell of the release was moved, resized or removed,
other than the fill cells that the finishing stage takes out around new
cells. In the record run the 900 MHz ECO added the eighteen gates and no
hold buffer:

::

    Start: build/eco/final.def, 318221 components, 47162 nets
    Result: build/cg/final.def, 318044 components, 47180 nets

    Cells other than fill and taps: 18 added, 0 removed, 0 changed
      added    u_bank0.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (15.714, 83.700) N
      added    u_bank0.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (15.552, 83.970) FS
      added    u_bank1.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (32.238, 83.970) FS
      added    u_bank1.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (32.076, 84.240) N
      added    u_bank2.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (48.114, 84.510) FS
      added    u_bank2.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (48.762, 83.160) N
      added    u_bank3.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (64.584, 84.510) FS
      added    u_bank3.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (65.124, 84.780) N
      added    u_bank4.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (98.334, 84.780) N
      added    u_bank4.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (98.172, 84.240) N
      added    u_bank5.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (114.858, 83.700) N
      added    u_bank5.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (114.696, 83.970) FS
      added    u_bank6.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (131.382, 83.970) FS
      added    u_bank6.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (131.220, 84.240) N
      added    u_bank7.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (147.906, 83.700) N
      added    u_bank7.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (147.744, 83.970) FS
      added    u_bank8.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (81.810, 84.780) N
      added    u_bank8.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (81.810, 83.970) FS
    Fill and tap cells: 18 added, 213 removed
      FILLER_ASAP7_75t_L       +15 -207
      FILLERxp5_ASAP7_75t_L    +3 -6

    Nets: 18 added, 0 removed, 20 changed
      changed  net381: +u_bank3.u_read_gate.u_icg/ENA
      changed  net382: +u_bank0.u_read_gate.u_icg/ENA +u_bank1.u_read_gate.u_icg/ENA +u_bank2.u_read_gate.u_icg/ENA
      changed  net383: +u_bank8.u_read_gate.u_icg/ENA
      changed  net384: +u_bank4.u_read_gate.u_icg/ENA +u_bank5.u_read_gate.u_icg/ENA +u_bank6.u_read_gate.u_icg/ENA +u_bank7.u_read_gate.u_icg/ENA
      changed  net438: +u_bank3.u_write_gate.u_icg/ENA
      changed  net440: +u_bank8.u_write_gate.u_icg/ENA
      changed  net441: +u_bank4.u_write_gate.u_icg/ENA +u_bank5.u_write_gate.u_icg/ENA +u_bank6.u_write_gate.u_icg/ENA +u_bank7.u_write_gate.u_icg/ENA
      changed  net6282: +u_bank1.u_write_gate.u_icg/ENA +u_bank2.u_write_gate.u_icg/ENA
      changed  net6283: +u_bank0.u_write_gate.u_icg/ENA
      changed  net6490: +u_bank4.u_read_gate.u_icg/SE +u_bank4.u_write_gate.u_icg/SE +u_bank5.u_read_gate.u_icg/SE +u_bank5.u_write_gate.u_icg/SE +u_bank6.u_read_gate.u_icg/SE +u_bank6.u_write_gate.u_icg/SE +u_bank7.u_read_gate.u_icg/SE +u_bank7.u_write_gate.u_icg/SE +u_bank8.u_read_gate.u_icg/SE +u_bank8.u_write_gate.u_icg/SE
      changed  scan_enable_chain16_leaf1_out: +u_bank0.u_read_gate.u_icg/SE +u_bank0.u_write_gate.u_icg/SE +u_bank1.u_read_gate.u_icg/SE +u_bank1.u_write_gate.u_icg/SE +u_bank2.u_read_gate.u_icg/SE +u_bank2.u_write_gate.u_icg/SE +u_bank3.u_read_gate.u_icg/SE +u_bank3.u_write_gate.u_icg/SE
      added    u_bank0.u_read_gate.gated_clk: +u_bank0.u_ram/rclk +u_bank0.u_read_gate.u_icg/GCLK
      added    u_bank0.u_write_gate.gated_clk: +u_bank0.u_ram/wclk +u_bank0.u_write_gate.u_icg/GCLK
      changed  u_bank0_u_ram_clock6273: +u_bank0.u_read_gate.u_icg/CLK +u_bank0.u_write_gate.u_icg/CLK -u_bank0.u_ram/rclk -u_bank0.u_ram/wclk
      added    u_bank1.u_read_gate.gated_clk: +u_bank1.u_ram/rclk +u_bank1.u_read_gate.u_icg/GCLK
      added    u_bank1.u_write_gate.gated_clk: +u_bank1.u_ram/wclk +u_bank1.u_write_gate.u_icg/GCLK
      changed  u_bank1_u_ram_clock6274: +u_bank1.u_read_gate.u_icg/CLK +u_bank1.u_write_gate.u_icg/CLK -u_bank1.u_ram/rclk -u_bank1.u_ram/wclk
      added    u_bank2.u_read_gate.gated_clk: +u_bank2.u_ram/rclk +u_bank2.u_read_gate.u_icg/GCLK
      added    u_bank2.u_write_gate.gated_clk: +u_bank2.u_ram/wclk +u_bank2.u_write_gate.u_icg/GCLK
      changed  u_bank2_u_ram_clock6275: +u_bank2.u_read_gate.u_icg/CLK +u_bank2.u_write_gate.u_icg/CLK -u_bank2.u_ram/rclk -u_bank2.u_ram/wclk
      added    u_bank3.u_read_gate.gated_clk: +u_bank3.u_ram/rclk +u_bank3.u_read_gate.u_icg/GCLK
      added    u_bank3.u_write_gate.gated_clk: +u_bank3.u_ram/wclk +u_bank3.u_write_gate.u_icg/GCLK
      changed  u_bank3_u_ram_clock6276: +u_bank3.u_read_gate.u_icg/CLK +u_bank3.u_write_gate.u_icg/CLK -u_bank3.u_ram/rclk -u_bank3.u_ram/wclk
      added    u_bank4.u_read_gate.gated_clk: +u_bank4.u_ram/rclk +u_bank4.u_read_gate.u_icg/GCLK
      added    u_bank4.u_write_gate.gated_clk: +u_bank4.u_ram/wclk +u_bank4.u_write_gate.u_icg/GCLK
      changed  u_bank4_u_ram_clock6277: +u_bank4.u_read_gate.u_icg/CLK +u_bank4.u_write_gate.u_icg/CLK -u_bank4.u_ram/rclk -u_bank4.u_ram/wclk
      added    u_bank5.u_read_gate.gated_clk: +u_bank5.u_ram/rclk +u_bank5.u_read_gate.u_icg/GCLK
      added    u_bank5.u_write_gate.gated_clk: +u_bank5.u_ram/wclk +u_bank5.u_write_gate.u_icg/GCLK
      changed  u_bank5_u_ram_clock6278: +u_bank5.u_read_gate.u_icg/CLK +u_bank5.u_write_gate.u_icg/CLK -u_bank5.u_ram/rclk -u_bank5.u_ram/wclk
      added    u_bank6.u_read_gate.gated_clk: +u_bank6.u_ram/rclk +u_bank6.u_read_gate.u_icg/GCLK
      added    u_bank6.u_write_gate.gated_clk: +u_bank6.u_ram/wclk +u_bank6.u_write_gate.u_icg/GCLK
      changed  u_bank6_u_ram_clock6279: +u_bank6.u_read_gate.u_icg/CLK +u_bank6.u_write_gate.u_icg/CLK -u_bank6.u_ram/rclk -u_bank6.u_ram/wclk
      added    u_bank7.u_read_gate.gated_clk: +u_bank7.u_ram/rclk +u_bank7.u_read_gate.u_icg/GCLK
      added    u_bank7.u_write_gate.gated_clk: +u_bank7.u_ram/wclk +u_bank7.u_write_gate.u_icg/GCLK
      changed  u_bank7_u_ram_clock6280: +u_bank7.u_read_gate.u_icg/CLK +u_bank7.u_write_gate.u_icg/CLK -u_bank7.u_ram/rclk -u_bank7.u_ram/wclk
      added    u_bank8.u_read_gate.gated_clk: +u_bank8.u_ram/rclk +u_bank8.u_read_gate.u_icg/GCLK
      added    u_bank8.u_write_gate.gated_clk: +u_bank8.u_ram/wclk +u_bank8.u_write_gate.u_icg/GCLK
      changed  u_bank8_u_ram_clock6281: +u_bank8.u_read_gate.u_icg/CLK +u_bank8.u_write_gate.u_icg/CLK -u_bank8.u_ram/rclk -u_bank8.u_ram/wclk


With the test enables joined as mended after the record run (see
Test-enable slew of the record run), the 900 MHz ECO of the release adds
the eighteen gates and two hold buffers. Its first hold round found one
endpoint at 10.84 ps at FF in ``mbist``, and the repair padded two data
inputs of rename's output register. Listed from a working build of the
fix, whose final DEF and netlist equal those of the release run byte for
byte:

::

    Start: build/eco/final.def, 318221 components, 47162 nets
    Result: build/cg/final.def, 318042 components, 47182 nets

    Cells other than fill and taps: 20 added, 0 removed, 0 changed
      added    hold12731                                     HB1xp67_ASAP7_75t_L      (45.252, 1.080) N
      added    hold12732                                     HB1xp67_ASAP7_75t_L      (46.656, 2.700) N
      added    u_bank0.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (15.714, 83.700) N
      added    u_bank0.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (15.552, 83.970) FS
      added    u_bank1.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (32.238, 83.970) FS
      added    u_bank1.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (32.076, 84.240) N
      added    u_bank2.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (48.114, 84.510) FS
      added    u_bank2.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (48.762, 83.160) N
      added    u_bank3.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (64.584, 84.510) FS
      added    u_bank3.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (65.124, 84.780) N
      added    u_bank4.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (98.334, 84.780) N
      added    u_bank4.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (98.172, 84.240) N
      added    u_bank5.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (114.858, 83.700) N
      added    u_bank5.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (114.696, 83.970) FS
      added    u_bank6.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (131.382, 83.970) FS
      added    u_bank6.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (131.220, 84.240) N
      added    u_bank7.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (147.906, 83.700) N
      added    u_bank7.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (147.744, 83.970) FS
      added    u_bank8.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (81.810, 84.780) N
      added    u_bank8.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (81.810, 83.970) FS
    Fill and tap cells: 18 added, 217 removed
      FILLER_ASAP7_75t_L       +15 -210
      FILLERxp5_ASAP7_75t_L    +3 -7

    Nets: 20 added, 0 removed, 27 changed
      added    net12397: +hold12731/Y +u_queue.u_rename_output.g_quarter\[1\].output_uop_q\[15\]$_DFF_P_/D
      added    net12398: +hold12732/Y +u_queue.u_rename_output.g_quarter\[1\].output_uop_q\[16\]$_DFF_P_/D
      changed  net381: +u_bank3.u_read_gate.u_icg/ENA
      changed  net382: +u_bank0.u_read_gate.u_icg/ENA +u_bank1.u_read_gate.u_icg/ENA +u_bank2.u_read_gate.u_icg/ENA
      changed  net383: +u_bank8.u_read_gate.u_icg/ENA
      changed  net384: +u_bank4.u_read_gate.u_icg/ENA +u_bank5.u_read_gate.u_icg/ENA +u_bank6.u_read_gate.u_icg/ENA +u_bank7.u_read_gate.u_icg/ENA
      changed  net438: +u_bank3.u_write_gate.u_icg/ENA
      changed  net440: +u_bank8.u_write_gate.u_icg/ENA
      changed  net441: +u_bank4.u_write_gate.u_icg/ENA +u_bank5.u_write_gate.u_icg/ENA +u_bank6.u_write_gate.u_icg/ENA +u_bank7.u_write_gate.u_icg/ENA
      changed  net6282: +u_bank1.u_write_gate.u_icg/ENA +u_bank2.u_write_gate.u_icg/ENA
      changed  net6283: +u_bank0.u_write_gate.u_icg/ENA
      changed  scan_enable_chain12_trunk: +u_bank3.u_read_gate.u_icg/SE +u_bank3.u_write_gate.u_icg/SE
      changed  scan_enable_chain15_leaf6_out: +u_bank8.u_read_gate.u_icg/SE +u_bank8.u_write_gate.u_icg/SE
      changed  scan_enable_chain16_leaf1_out: +u_bank0.u_read_gate.u_icg/SE +u_bank0.u_write_gate.u_icg/SE
      changed  scan_enable_chain16_leaf2_out: +u_bank5.u_read_gate.u_icg/SE +u_bank5.u_write_gate.u_icg/SE +u_bank6.u_read_gate.u_icg/SE +u_bank6.u_write_gate.u_icg/SE +u_bank7.u_read_gate.u_icg/SE +u_bank7.u_write_gate.u_icg/SE
      changed  scan_enable_chain16_leaf7_out: +u_bank1.u_read_gate.u_icg/SE +u_bank1.u_write_gate.u_icg/SE
      changed  scan_enable_chain17_leaf1_out: +u_bank2.u_read_gate.u_icg/SE +u_bank2.u_write_gate.u_icg/SE
      changed  scan_enable_chain9_leaf4_out: +u_bank4.u_read_gate.u_icg/SE +u_bank4.u_write_gate.u_icg/SE
      added    u_bank0.u_read_gate.gated_clk: +u_bank0.u_ram/rclk +u_bank0.u_read_gate.u_icg/GCLK
      added    u_bank0.u_write_gate.gated_clk: +u_bank0.u_ram/wclk +u_bank0.u_write_gate.u_icg/GCLK
      changed  u_bank0_u_ram_clock6273: +u_bank0.u_read_gate.u_icg/CLK +u_bank0.u_write_gate.u_icg/CLK -u_bank0.u_ram/rclk -u_bank0.u_ram/wclk
      added    u_bank1.u_read_gate.gated_clk: +u_bank1.u_ram/rclk +u_bank1.u_read_gate.u_icg/GCLK
      added    u_bank1.u_write_gate.gated_clk: +u_bank1.u_ram/wclk +u_bank1.u_write_gate.u_icg/GCLK
      changed  u_bank1_u_ram_clock6274: +u_bank1.u_read_gate.u_icg/CLK +u_bank1.u_write_gate.u_icg/CLK -u_bank1.u_ram/rclk -u_bank1.u_ram/wclk
      added    u_bank2.u_read_gate.gated_clk: +u_bank2.u_ram/rclk +u_bank2.u_read_gate.u_icg/GCLK
      added    u_bank2.u_write_gate.gated_clk: +u_bank2.u_ram/wclk +u_bank2.u_write_gate.u_icg/GCLK
      changed  u_bank2_u_ram_clock6275: +u_bank2.u_read_gate.u_icg/CLK +u_bank2.u_write_gate.u_icg/CLK -u_bank2.u_ram/rclk -u_bank2.u_ram/wclk
      added    u_bank3.u_read_gate.gated_clk: +u_bank3.u_ram/rclk +u_bank3.u_read_gate.u_icg/GCLK
      added    u_bank3.u_write_gate.gated_clk: +u_bank3.u_ram/wclk +u_bank3.u_write_gate.u_icg/GCLK
      changed  u_bank3_u_ram_clock6276: +u_bank3.u_read_gate.u_icg/CLK +u_bank3.u_write_gate.u_icg/CLK -u_bank3.u_ram/rclk -u_bank3.u_ram/wclk
      added    u_bank4.u_read_gate.gated_clk: +u_bank4.u_ram/rclk +u_bank4.u_read_gate.u_icg/GCLK
      added    u_bank4.u_write_gate.gated_clk: +u_bank4.u_ram/wclk +u_bank4.u_write_gate.u_icg/GCLK
      changed  u_bank4_u_ram_clock6277: +u_bank4.u_read_gate.u_icg/CLK +u_bank4.u_write_gate.u_icg/CLK -u_bank4.u_ram/rclk -u_bank4.u_ram/wclk
      added    u_bank5.u_read_gate.gated_clk: +u_bank5.u_ram/rclk +u_bank5.u_read_gate.u_icg/GCLK
      added    u_bank5.u_write_gate.gated_clk: +u_bank5.u_ram/wclk +u_bank5.u_write_gate.u_icg/GCLK
      changed  u_bank5_u_ram_clock6278: +u_bank5.u_read_gate.u_icg/CLK +u_bank5.u_write_gate.u_icg/CLK -u_bank5.u_ram/rclk -u_bank5.u_ram/wclk
      added    u_bank6.u_read_gate.gated_clk: +u_bank6.u_ram/rclk +u_bank6.u_read_gate.u_icg/GCLK
      added    u_bank6.u_write_gate.gated_clk: +u_bank6.u_ram/wclk +u_bank6.u_write_gate.u_icg/GCLK
      changed  u_bank6_u_ram_clock6279: +u_bank6.u_read_gate.u_icg/CLK +u_bank6.u_write_gate.u_icg/CLK -u_bank6.u_ram/rclk -u_bank6.u_ram/wclk
      added    u_bank7.u_read_gate.gated_clk: +u_bank7.u_ram/rclk +u_bank7.u_read_gate.u_icg/GCLK
      added    u_bank7.u_write_gate.gated_clk: +u_bank7.u_ram/wclk +u_bank7.u_write_gate.u_icg/GCLK
      changed  u_bank7_u_ram_clock6280: +u_bank7.u_read_gate.u_icg/CLK +u_bank7.u_write_gate.u_icg/CLK -u_bank7.u_ram/rclk -u_bank7.u_ram/wclk
      added    u_bank8.u_read_gate.gated_clk: +u_bank8.u_ram/rclk +u_bank8.u_read_gate.u_icg/GCLK
      added    u_bank8.u_write_gate.gated_clk: +u_bank8.u_ram/wclk +u_bank8.u_write_gate.u_icg/GCLK
      changed  u_bank8_u_ram_clock6281: +u_bank8.u_read_gate.u_icg/CLK +u_bank8.u_write_gate.u_icg/CLK -u_bank8.u_ram/rclk -u_bank8.u_ram/wclk
      changed  u_queue.u_rename_output._05702_: +hold12731/A -u_queue.u_rename_output.g_quarter\[1\].output_uop_q\[15\]$_DFF_P_/D
      changed  u_queue.u_rename_output._05710_: +hold12732/A -u_queue.u_rename_output.g_quarter\[1\].output_uop_q\[16\]$_DFF_P_/D

The 1.0 GHz ECO adds the eighteen gates and nine hold buffers. The first
hold round found seven endpoints under 11 ps at FF in ``func``, and its
repair added nine buffers: eight in front of data inputs of banks 0, 1 and
2, whose clock pins now arrive later (see Timing), and one in front of a
scan input in the window. The grade's write enables
reach the banks on three nets and its read enable on one net, so four nets
take the eighteen enables:

::

    Start: build/g1000/eco/final.def, 315439 components, 48010 nets
    Result: build/g1000/cg/final.def, 315252 components, 48037 nets

    Cells other than fill and taps: 27 added, 0 removed, 0 changed
      added    hold14945                                     HB1xp67_ASAP7_75t_L      (17.334, 69.660) N
      added    hold14946                                     HB1xp67_ASAP7_75t_L      (17.496, 71.550) FS
      added    hold14947                                     HB1xp67_ASAP7_75t_L      (50.220, 70.740) N
      added    hold14948                                     HB1xp67_ASAP7_75t_L      (50.166, 71.280) N
      added    hold14949                                     HB1xp67_ASAP7_75t_L      (34.020, 71.280) N
      added    hold14950                                     HB1xp67_ASAP7_75t_L      (50.490, 71.550) FS
      added    hold14951                                     HB1xp67_ASAP7_75t_L      (50.274, 71.550) FS
      added    hold14952                                     HB1xp67_ASAP7_75t_L      (49.410, 71.010) FS
      added    hold14953                                     HB1xp67_ASAP7_75t_L      (115.830, 38.070) FS
      added    u_bank0.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (15.714, 83.700) N
      added    u_bank0.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (15.552, 83.970) FS
      added    u_bank1.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (32.238, 84.240) N
      added    u_bank1.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (32.076, 84.510) FS
      added    u_bank2.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (47.736, 85.590) FS
      added    u_bank2.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (48.384, 84.510) FS
      added    u_bank3.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (64.638, 84.240) N
      added    u_bank3.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (64.962, 83.970) FS
      added    u_bank4.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (96.876, 82.620) N
      added    u_bank4.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (98.172, 83.970) FS
      added    u_bank5.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (114.858, 83.970) FS
      added    u_bank5.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (114.696, 84.240) N
      added    u_bank6.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (131.382, 83.700) N
      added    u_bank6.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (131.220, 83.970) FS
      added    u_bank7.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (147.906, 83.700) N
      added    u_bank7.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (147.744, 83.970) FS
      added    u_bank8.u_read_gate.u_icg                     ICGx5_ASAP7_75t_L        (81.108, 83.430) FS
      added    u_bank8.u_write_gate.u_icg                    ICGx5_ASAP7_75t_L        (81.162, 83.970) FS
    Fill and tap cells: 16 added, 230 removed
      FILLER_ASAP7_75t_L       +14 -216
      FILLER_ASAP7_75t_SL      +0 -4
      FILLERxp5_ASAP7_75t_L    +2 -10

    Nets: 27 added, 0 removed, 25 changed
      added    net14726: +hold14945/Y +u_bank0.u_ram/wdata_in[42]
      added    net14727: +hold14946/Y +u_bank0.u_ram/wdata_in[62]
      added    net14728: +hold14947/Y +u_bank2.u_ram/wdata_in[54]
      added    net14729: +hold14948/Y +u_bank2.u_ram/wdata_in[48]
      added    net14730: +hold14949/Y +u_bank1.u_ram/wdata_in[62]
      added    net14731: +hold14950/Y +u_bank2.u_ram/wdata_in[49]
      added    net14732: +hold14951/Y +u_bank2.u_ram/wdata_in[51]
      added    net14733: +hold14952/Y +u_bank2.u_ram/wdata_in[52]
      added    net14734: +hold14953/Y +u_queue.u_window.g_place\[0\].payload_q\[66\]$_DFF_P_/SI
      changed  net1697: +u_bank0.u_read_gate.u_icg/ENA +u_bank1.u_read_gate.u_icg/ENA +u_bank2.u_read_gate.u_icg/ENA +u_bank3.u_read_gate.u_icg/ENA +u_bank4.u_read_gate.u_icg/ENA +u_bank5.u_read_gate.u_icg/ENA +u_bank6.u_read_gate.u_icg/ENA +u_bank7.u_read_gate.u_icg/ENA +u_bank8.u_read_gate.u_icg/ENA
      changed  net3137: +u_bank8.u_write_gate.u_icg/ENA
      changed  net3138: +u_bank0.u_write_gate.u_icg/ENA +u_bank1.u_write_gate.u_icg/ENA +u_bank2.u_write_gate.u_icg/ENA +u_bank3.u_write_gate.u_icg/ENA
      changed  net3139: +u_bank4.u_write_gate.u_icg/ENA +u_bank5.u_write_gate.u_icg/ENA +u_bank6.u_write_gate.u_icg/ENA +u_bank7.u_write_gate.u_icg/ENA
      changed  scan_enable_chain19_leaf1_out: +u_bank0.u_read_gate.u_icg/SE +u_bank0.u_write_gate.u_icg/SE
      changed  scan_enable_chain19_leaf4_out: +u_bank1.u_read_gate.u_icg/SE +u_bank1.u_write_gate.u_icg/SE
      changed  scan_enable_chain22_leaf0_out: +u_bank2.u_read_gate.u_icg/SE +u_bank2.u_write_gate.u_icg/SE +u_bank3.u_read_gate.u_icg/SE +u_bank3.u_write_gate.u_icg/SE +u_bank4.u_read_gate.u_icg/SE +u_bank4.u_write_gate.u_icg/SE +u_bank5.u_read_gate.u_icg/SE +u_bank5.u_write_gate.u_icg/SE +u_bank6.u_read_gate.u_icg/SE +u_bank6.u_write_gate.u_icg/SE +u_bank7.u_read_gate.u_icg/SE +u_bank7.u_write_gate.u_icg/SE +u_bank8.u_read_gate.u_icg/SE +u_bank8.u_write_gate.u_icg/SE
      changed  u_bank0._043_: +hold14945/A -u_bank0.u_ram/wdata_in[42]
      changed  u_bank0._063_: +hold14946/A -u_bank0.u_ram/wdata_in[62]
      added    u_bank0.u_read_gate.gated_clk: +u_bank0.u_ram/rclk +u_bank0.u_read_gate.u_icg/GCLK
      added    u_bank0.u_write_gate.gated_clk: +u_bank0.u_ram/wclk +u_bank0.u_write_gate.u_icg/GCLK
      changed  u_bank0_u_ram_clock8121: +u_bank0.u_read_gate.u_icg/CLK +u_bank0.u_write_gate.u_icg/CLK -u_bank0.u_ram/rclk -u_bank0.u_ram/wclk
      changed  u_bank1._063_: +hold14949/A -u_bank1.u_ram/wdata_in[62]
      added    u_bank1.u_read_gate.gated_clk: +u_bank1.u_ram/rclk +u_bank1.u_read_gate.u_icg/GCLK
      added    u_bank1.u_write_gate.gated_clk: +u_bank1.u_ram/wclk +u_bank1.u_write_gate.u_icg/GCLK
      changed  u_bank1_u_ram_clock8122: +u_bank1.u_read_gate.u_icg/CLK +u_bank1.u_write_gate.u_icg/CLK -u_bank1.u_ram/rclk -u_bank1.u_ram/wclk
      changed  u_bank2._049_: +hold14948/A -u_bank2.u_ram/wdata_in[48]
      changed  u_bank2._050_: +hold14950/A -u_bank2.u_ram/wdata_in[49]
      changed  u_bank2._052_: +hold14951/A -u_bank2.u_ram/wdata_in[51]
      changed  u_bank2._053_: +hold14952/A -u_bank2.u_ram/wdata_in[52]
      changed  u_bank2._055_: +hold14947/A -u_bank2.u_ram/wdata_in[54]
      added    u_bank2.u_read_gate.gated_clk: +u_bank2.u_ram/rclk +u_bank2.u_read_gate.u_icg/GCLK
      added    u_bank2.u_write_gate.gated_clk: +u_bank2.u_ram/wclk +u_bank2.u_write_gate.u_icg/GCLK
      changed  u_bank2_u_ram_clock8123: +u_bank2.u_read_gate.u_icg/CLK +u_bank2.u_write_gate.u_icg/CLK -u_bank2.u_ram/rclk -u_bank2.u_ram/wclk
      added    u_bank3.u_read_gate.gated_clk: +u_bank3.u_ram/rclk +u_bank3.u_read_gate.u_icg/GCLK
      added    u_bank3.u_write_gate.gated_clk: +u_bank3.u_ram/wclk +u_bank3.u_write_gate.u_icg/GCLK
      changed  u_bank3_u_ram_clock8124: +u_bank3.u_read_gate.u_icg/CLK +u_bank3.u_write_gate.u_icg/CLK -u_bank3.u_ram/rclk -u_bank3.u_ram/wclk
      added    u_bank4.u_read_gate.gated_clk: +u_bank4.u_ram/rclk +u_bank4.u_read_gate.u_icg/GCLK
      added    u_bank4.u_write_gate.gated_clk: +u_bank4.u_ram/wclk +u_bank4.u_write_gate.u_icg/GCLK
      changed  u_bank4_u_ram_clock8125: +u_bank4.u_read_gate.u_icg/CLK +u_bank4.u_write_gate.u_icg/CLK -u_bank4.u_ram/rclk -u_bank4.u_ram/wclk
      added    u_bank5.u_read_gate.gated_clk: +u_bank5.u_ram/rclk +u_bank5.u_read_gate.u_icg/GCLK
      added    u_bank5.u_write_gate.gated_clk: +u_bank5.u_ram/wclk +u_bank5.u_write_gate.u_icg/GCLK
      changed  u_bank5_u_ram_clock8126: +u_bank5.u_read_gate.u_icg/CLK +u_bank5.u_write_gate.u_icg/CLK -u_bank5.u_ram/rclk -u_bank5.u_ram/wclk
      added    u_bank6.u_read_gate.gated_clk: +u_bank6.u_ram/rclk +u_bank6.u_read_gate.u_icg/GCLK
      added    u_bank6.u_write_gate.gated_clk: +u_bank6.u_ram/wclk +u_bank6.u_write_gate.u_icg/GCLK
      changed  u_bank6_u_ram_clock8127: +u_bank6.u_read_gate.u_icg/CLK +u_bank6.u_write_gate.u_icg/CLK -u_bank6.u_ram/rclk -u_bank6.u_ram/wclk
      added    u_bank7.u_read_gate.gated_clk: +u_bank7.u_ram/rclk +u_bank7.u_read_gate.u_icg/GCLK
      added    u_bank7.u_write_gate.gated_clk: +u_bank7.u_ram/wclk +u_bank7.u_write_gate.u_icg/GCLK
      changed  u_bank7_u_ram_clock8128: +u_bank7.u_read_gate.u_icg/CLK +u_bank7.u_write_gate.u_icg/CLK -u_bank7.u_ram/rclk -u_bank7.u_ram/wclk
      added    u_bank8.u_read_gate.gated_clk: +u_bank8.u_ram/rclk +u_bank8.u_read_gate.u_icg/GCLK
      added    u_bank8.u_write_gate.gated_clk: +u_bank8.u_ram/wclk +u_bank8.u_write_gate.u_icg/GCLK
      changed  u_bank8_u_ram_clock8129: +u_bank8.u_read_gate.u_icg/CLK +u_bank8.u_write_gate.u_icg/CLK -u_bank8.u_ram/rclk -u_bank8.u_ram/wclk
      changed  u_queue._1615_: +hold14953/A -u_queue.u_window.g_place\[0\].payload_q\[66\]$_DFF_P_/SI


The enable of each gate is the net at its macro's ``wen_in`` or ``ren_in``
pin, behind any hold buffer in front of that pin, so the gate and the
macro see the same enable. The test enable comes from the nearest net of
the ``scan_en`` tree. Each macro's own clock buffer (``BUFx12f``) now
drives the two gates' clock pins in place of the macro's two clock pins.

Gate size and clock tap
-----------------------

The RTL's gate maps to ICGx1, which cannot drive a macro clock pin within
the 60 ps clock-pin slew (Design plan, section Register-file clock gates),
so the ECO places ICGx5_ASAP7_75t_L, the same function. Two places were
tried on the 900 MHz database before the ECO was written, in a working
build:

- **Behind each macro's clock buffer**, on the net that clocked both macro
  pins. The pins then arrive about 29 ps later at SS and 15 ps later at FF.
  No other cell changes.
- **In the buffer's place**, on the buffer's input net, which also clocks
  registers. The pins arrived only 15 ps later at SS, but the shared net
  left 5.3 ps of hold at FF at those registers, and nine cells of the
  release would have been taken out.

The ECO keeps the buffer and repairs the macro paths: hold at the macro
inputs loses about 15 ps at FF from +30.1 ps, which the hold rounds pad
where it falls under 11 ps, and setup from the macro outputs loses about
29 ps at SS from +136.5 ps. Tapping earlier would have cost register
hold and removed cells of the release for 14 ps.

Timing
------

``make clock_gate_timing`` times the released and the ECO's database
alike, in the timer that sign-off uses, one corner a session, each mode
under the ECO's constraints: ``constraints/uoq_cg`` at 900 MHz, which add
the 1.0 GHz grade's kit-spread derates of the register file to the
release 1.1 constraints, and the grade's own constraints at 1.0 GHz. The
released database is timed with the same derates, so that before and
after compare. Both were run on the record run's databases with
``GATE_LAYOUT`` set to each (``make clock_gate_tables`` makes both in one
call) and tabulated by ``scripts/gate_timing_table.py``.

900 MHz, release 1.1 before and the release's ECO after, from a working
build of the fix whose final DEF equals the release run's byte for byte
(the record run's layout, with its test enables on other nets, read
within 1.7 ps of these figures everywhere):

::

    Macro clock pins, 18 a layout (ps)

    ======  =======  ==============  ==============  =================  ================
    Corner  Mode     Arrival before  Arrival after   Worst slew before  Worst slew after
    ======  =======  ==============  ==============  =================  ================
    SS      func     217.1 to 283.2  245.1 to 311.9  48.6               53.6
    SS      shift    217.1 to 283.2  no clock edge   48.6               53.6
    SS      capture  217.1 to 283.2  245.1 to 311.9  48.6               53.6
    SS      mbist    217.1 to 283.2  245.1 to 311.9  48.6               53.6
    SS      tap      217.1 to 283.2  245.1 to 311.9  48.6               53.6
    TT      func     166.0 to 216.6  185.6 to 236.6  34.6               36.4
    TT      shift    166.0 to 216.6  no clock edge   34.6               36.4
    TT      capture  166.0 to 216.6  185.6 to 236.6  34.6               36.4
    TT      mbist    166.0 to 216.6  185.6 to 236.6  34.6               36.4
    TT      tap      166.0 to 216.6  185.6 to 236.6  34.6               36.4
    FF      func     137.1 to 179.0  151.9 to 194.3  27.5               27.5
    FF      shift    137.1 to 179.0  no clock edge   27.5               27.5
    FF      capture  137.1 to 179.0  151.9 to 194.3  27.5               27.5
    FF      mbist    137.1 to 179.0  151.9 to 194.3  27.5               27.5
    FF      tap      137.1 to 179.0  151.9 to 194.3  27.5               27.5
    ======  =======  ==============  ==============  =================  ================

    Worst slack before / after (ps); absent: no gate before the ECO

    ======  =======  =================  ================  =================  ================  ================  ================  =================  =============
    Corner  Mode     input setup        input hold        output setup       output hold       enable setup      enable hold       block setup        block hold
    ======  =======  =================  ================  =================  ================  ================  ================  =================  =============
    SS      func     +74.6 / +98.8      +115.1 / +87.0    +136.5 / +108.2    +121.8 / +146.8   absent / +203.4   absent / +245.8   +74.6 / +98.8      +24.5 / +25.1
    SS      shift    +8977.2 / no path  +115.1 / no path  +9025.5 / no path  +209.4 / no path  absent / no path  absent / no path  +4803.8 / +4803.8  +30.3 / +30.3
    SS      capture  +74.6 / +98.8      +115.1 / +87.0    +136.5 / +108.2    +121.8 / +146.8   absent / +203.4   absent / +245.8   +74.6 / +98.8      +24.5 / +25.1
    SS      mbist    +88.2 / +112.3     +145.3 / +117.1   +136.5 / +108.2    +121.8 / +146.8   absent / +439.1   absent / +245.8   +88.2 / +108.2     +28.4 / +28.3
    SS      tap      +74.6 / +98.8      +115.1 / +87.0    +136.5 / +108.2    +121.8 / +146.8   absent / +203.4   absent / +245.8   +74.6 / +98.8      +24.5 / +25.1
    TT      func     +371.0 / +387.7    +64.8 / +45.2     +436.5 / +416.6    +137.6 / +155.3   absent / +459.6   absent / +171.1   +319.1 / +319.3    +16.8 / +16.8
    TT      shift    +9260.0 / no path  +64.8 / no path   +9325.5 / no path  +202.5 / no path  absent / no path  absent / no path  +4843.6 / +4844.1  +16.8 / +16.8
    TT      capture  +371.0 / +387.7    +64.8 / +45.2     +436.5 / +416.6    +137.6 / +155.3   absent / +459.6   absent / +171.1   +319.1 / +319.3    +16.8 / +16.8
    TT      mbist    +371.0 / +387.7    +82.8 / +63.2     +436.5 / +416.6    +137.6 / +155.3   absent / +627.8   absent / +171.1   +324.1 / +323.3    +16.8 / +16.8
    TT      tap      +371.0 / +387.7    +64.8 / +45.2     +436.5 / +416.6    +137.6 / +155.3   absent / +459.6   absent / +171.1   +319.1 / +319.3    +16.8 / +16.8
    FF      func     +509.5 / +522.0    +30.1 / +15.2     +539.0 / +523.8    +88.8 / +102.3    absent / +604.0   absent / +128.2   +371.4 / +370.9    +11.0 / +11.1
    FF      shift    +9398.5 / no path  +33.9 / no path   +9428.0 / no path  +137.8 / no path  absent / no path  absent / no path  +4866.4 / +4866.7  +11.1 / +11.1
    FF      capture  +509.5 / +522.0    +30.1 / +15.2     +539.0 / +523.8    +88.8 / +102.3    absent / +604.0   absent / +128.2   +371.4 / +370.9    +11.0 / +11.1
    FF      mbist    +509.5 / +522.0    +47.2 / +32.5     +539.0 / +523.8    +88.8 / +102.3    absent / +733.1   absent / +128.2   +372.2 / +372.0    +11.0 / +11.1
    FF      tap      +509.5 / +522.0    +30.1 / +15.2     +539.0 / +523.8    +88.8 / +102.3    absent / +604.0   absent / +128.2   +371.4 / +370.9    +11.0 / +11.1
    ======  =======  =================  ================  =================  ================  ================  ================  =================  =============


1.0 GHz, release 1.2's grade before and the ECO after:

::

    Macro clock pins, 18 a layout (ps)

    ======  =======  ==============  ==============  =================  ================
    Corner  Mode     Arrival before  Arrival after   Worst slew before  Worst slew after
    ======  =======  ==============  ==============  =================  ================
    SS      func     216.3 to 268.9  245.6 to 296.9  47.9               55.1
    SS      shift    216.3 to 268.9  no clock edge   47.9               55.1
    SS      capture  216.3 to 268.9  245.6 to 296.9  47.9               55.1
    SS      mbist    216.3 to 268.9  245.6 to 296.9  47.9               55.1
    SS      tap      216.3 to 268.9  245.6 to 296.9  47.9               55.1
    TT      func     160.9 to 201.3  181.5 to 220.7  34.0               37.6
    TT      shift    160.9 to 201.3  no clock edge   34.0               37.6
    TT      capture  160.9 to 201.3  181.5 to 220.7  34.0               37.6
    TT      mbist    160.9 to 201.3  181.5 to 220.7  34.0               37.6
    TT      tap      160.9 to 201.3  181.5 to 220.7  34.0               37.6
    FF      func     129.9 to 164.0  145.8 to 178.7  26.9               28.5
    FF      shift    129.9 to 164.0  no clock edge   26.9               28.5
    FF      capture  129.9 to 164.0  145.8 to 178.7  26.9               28.5
    FF      mbist    129.9 to 164.0  145.8 to 178.7  26.9               28.5
    FF      tap      129.9 to 164.0  145.8 to 178.7  26.9               28.5
    ======  =======  ==============  ==============  =================  ================

    Worst slack before / after (ps); absent: no gate before the ECO

    ======  =======  =================  ================  =================  ================  ================  ================  =================  =============
    Corner  Mode     input setup        input hold        output setup       output hold       enable setup      enable hold       block setup        block hold
    ======  =======  =================  ================  =================  ================  ================  ================  =================  =============
    SS      func     +150.4 / +148.3    +91.8 / +63.4     +194.1 / +164.6    +153.4 / +178.1   absent / +184.7   absent / +261.9   +97.4 / +97.3      +29.6 / +29.6
    SS      shift    +9150.5 / no path  +106.6 / no path  +9194.1 / no path  +198.1 / no path  absent / no path  absent / no path  +4645.1 / +4645.1  +29.6 / +29.6
    SS      capture  +150.4 / +148.3    +91.8 / +63.4     +194.1 / +164.6    +153.4 / +178.1   absent / +184.7   absent / +261.9   +97.4 / +97.3      +29.6 / +29.6
    SS      mbist    +150.4 / +148.3    +140.1 / +112.5   +194.1 / +164.6    +153.4 / +178.1   absent / +184.7   absent / +263.1   +117.7 / +117.7    +29.6 / +29.6
    SS      tap      +150.4 / +148.3    +91.8 / +63.4     +194.1 / +164.6    +153.4 / +178.1   absent / +184.7   absent / +261.9   +97.4 / +97.3      +29.6 / +29.6
    TT      func     +381.0 / +393.8    +49.3 / +30.8     +429.0 / +409.2    +165.2 / +182.4   absent / +384.8   absent / +180.3   +221.1 / +222.0    +17.2 / +17.2
    TT      shift    +9381.0 / no path  +59.0 / no path   +9441.1 / no path  +194.9 / no path  absent / no path  absent / no path  +4761.3 / +4761.3  +17.2 / +17.2
    TT      capture  +381.0 / +393.8    +49.3 / +30.8     +429.0 / +409.2    +165.2 / +182.4   absent / +384.8   absent / +180.3   +221.1 / +222.0    +17.2 / +17.2
    TT      mbist    +395.2 / +396.0    +86.9 / +67.5     +429.0 / +409.2    +165.2 / +182.4   absent / +410.6   absent / +181.3   +236.8 / +238.1    +17.2 / +17.2
    TT      tap      +381.0 / +393.8    +49.3 / +30.8     +429.0 / +409.2    +165.2 / +182.4   absent / +384.8   absent / +180.3   +221.1 / +222.0    +17.2 / +17.2
    FF      func     +478.3 / +491.3    +23.4 / +11.3     +484.5 / +469.4    +110.4 / +123.5   absent / +487.9   absent / +135.6   +279.7 / +279.6    +11.0 / +11.0
    FF      shift    +9478.3 / no path  +31.5 / no path   +9506.9 / no path  +134.4 / no path  absent / no path  absent / no path  +4819.1 / +4819.1  +11.1 / +11.1
    FF      capture  +478.3 / +491.3    +23.4 / +11.3     +484.5 / +469.4    +110.4 / +123.5   absent / +487.9   absent / +135.6   +279.7 / +279.6    +11.0 / +11.0
    FF      mbist    +509.9 / +512.8    +51.4 / +36.6     +484.5 / +469.4    +110.4 / +123.5   absent / +527.3   absent / +136.5   +280.9 / +280.6    +11.0 / +11.0
    FF      tap      +478.3 / +491.3    +23.4 / +11.3     +484.5 / +469.4    +110.4 / +123.5   absent / +487.9   absent / +135.6   +279.7 / +279.6    +11.0 / +11.0
    ======  =======  =================  ================  =================  ================  ================  ================  =================  =============

The enable of every gate is timed by its clock-gating check in func,
capture, mbist and tap at each corner, with at least +203.4 ps of setup at
SS (900 MHz) and +184.7 ps (1.0 GHz).

Shift
~~~~~

In shift, ``scan_en`` is held at 1 by case analysis and reaches every
gate's test enable, and the timer passes no rising edge through an ICG
whose test enable is held at 1 (a remark of the kit's notes in sign-off's
help). The macro clock pins then have no clock edge, and no path into or
out of a macro is timed in shift, in this report or in sign-off's timing
facts. In the record run's ``timing/MODE/FF/sta.tsv`` of each ECO
configuration, func holds 1,422 slack rows that end at a macro pin and
shift none, and shift has 16,310 less 15,606 (900 MHz) and 16,310 less
15,604 (1.0 GHz) fewer hold endpoints than func, about the 711 macro
inputs. Before the ECO this report timed the macros in shift (at least
+33.9 ps of macro-input hold at FF at 900 MHz). The registers behind the
RTL's own gates are timed in shift as in func.

Nothing in a macro works in shift: its write and read enables are held
off, so it writes nothing and keeps its read data, and every flop takes
its scan input. As a stand-in, ``make clock_gate_timing GATE_MODES=shift
GATE_FREE_SCAN_EN=1`` takes the case analysis off ``scan_en`` and times
the paths of both its values, a superset of the shift paths, at the
shift period:

::

    Worst slack in shift with scan_en free (ps)

    ======  =======  ===========  ==========  ============  ===========  ============  ===========
    Corner  Grade    input setup  input hold  output setup  output hold  enable setup  enable hold
    ======  =======  ===========  ==========  ============  ===========  ============  ===========
    SS      900 MHz  +5517.7      +65.3       +8997.2       +146.8       +5487.6       +198.9
    SS      1.0 GHz  +5535.8      +63.4       +9164.5       +178.1       +5510.6       +237.4
    TT      900 MHz  +5650.5      +30.1       +9305.6       +155.3       +5622.2       +138.2
    TT      1.0 GHz  +5662.1      +30.8       +9409.2       +182.4       +5640.9       +172.1
    FF      900 MHz  +5709.9      +12.2       +9412.8       +102.3       +5698.4       +105.4
    FF      1.0 GHz  +5711.1      +11.3       +9469.4       +123.5       +5703.6       +135.1
    ======  =======  ===========  ==========  ============  ===========  ============  ===========

Hold rounds
-----------

The hold rounds of release 1.1 (``eco/hold_rounds.py``) ran in every mode
at FF, TT and SS under the ECO's constraints, with a target of 11 ps. The
flow's timer, on the ECO's own extraction of each round:

::

    ======  =======  ============  =============  ============  =============
    Corner  Mode     900 MHz hold  900 MHz setup  1.0 GHz hold  1.0 GHz setup
    ======  =======  ============  =============  ============  =============
    FF      func     +11.03        +353.15        +11.06        +271.07
    FF      shift    +11.03        +4835.03       +11.06        +4819.16
    FF      capture  +11.03        +353.15        +11.06        +271.07
    FF      mbist    +11.05        +354.60        +11.06        +276.93
    FF      tap      +11.03        +353.15        +11.06        +271.07
    TT      func     +16.83        +295.78        +17.26        +221.89
    TT      shift    +16.83        +4810.74       +17.26        +4760.96
    TT      capture  +16.83        +294.50        +17.26        +221.89
    TT      mbist    +16.83        +300.53        +17.26        +232.67
    TT      tap      +16.83        +295.78        +17.26        +221.89
    SS      func     +24.60        +90.08         +29.63        +97.34
    SS      shift    +24.60        +4770.13       +29.63        +4644.38
    SS      capture  +24.60        +90.08         +29.63        +97.34
    SS      mbist    +28.33        +100.77        +29.63        +52.68
    SS      tap      +24.60        +90.08         +29.63        +97.34
    ======  =======  ============  =============  ============  =============

Test-enable slew of the record run
----------------------------------

The record run's sign-off of the 900 MHz ECO failed one check,
``electrical``: the test enables of all eighteen gates were over the
0.32 ns slew limit in every mode at every corner, worst 0.7208 ns at SS,
0.4846 ns at TT and 0.3624 ns at FF (``u_bank7.u_read_gate.u_icg/SE``).
The gate script joined each bank's test enables to the net of the
``scan_en`` tree with the nearest pin, but it measured that distance with
the gates of the banks before it already on their nets. Bank 0 chose a
leaf net, and each later bank then found the previous bank's gates
nearest: banks 0 to 3 went to the leaf ``scan_enable_chain16_leaf1_out``
and banks 4 to 8 to ``net6490``, which an HB1xp67 delay cell of the hold
repair drives to seven memory-BIST flops. Ten test enables 25 to 70 um
away took that net to 0.72 ns and its seven flops' scan enables to
0.7155 ns. The 1.0 GHz grade's choice ran the same way, onto three leaf
nets driven by BUFx6f, BUFx10 and BUFx12f cells, and passed.

``eco/clock_gates.tcl`` now measures the distance on the released
database's pins before any gate is added, and takes only nets that a BUF
cell drives. On a working build of the fix, the 1.0 GHz grade's
``gates.def`` equals that of the record run byte for byte (sha256
ead0e10f...), and at 900 MHz each bank takes its own nearby leaf net
(``scan_enable_chain16_leaf1_out``, ``..._chain16_leaf7_out``,
``..._chain17_leaf1_out``, ``scan_enable_chain12_trunk``,
``..._chain9_leaf4_out``, ``..._chain16_leaf2_out`` for banks 5 to 7 and
``..._chain15_leaf6_out``). The timer of sign-off, at SS on the working
build's extracted layout, then reads at most 247.0 ps at a test enable
(banks 5 to 7) and reports no slew violation, where the record run's
layout read 720.8 ps. The release run of release 1.3 builds and judges
the fix (run record Release 1.3).

Power
-----

Sign-off's power check at TT on the workload, full drain from the record
run's ECO configurations and the whole run from ``make signoff``'s
average-power measurement, by ``scripts/power_table.py``. The 900 MHz
full-drain row is from the record run's layout, whose test enables were
joined to other nets than in the release; they are static in the
workload.

::

    ===========  ==========  ========  ========  =============  ================  ========  ==========  ==========  ==========
    Database     Window      Total mW  Clock mW  Sequential mW  Combinational mW  Macro mW  Leakage mW  VDD drop %  VSS drop %
    ===========  ==========  ========  ========  =============  ================  ========  ==========  ==========  ==========
    1.1          bank phase  74.93     3.89      11.01          14.67             45.36     1.21        1.932       1.911
    1.3 900 MHz  bank phase  74.75     3.94      11.02          14.67             45.12     1.21        1.880       1.907
    1.1          whole run   72.16     3.64      10.21          13.25             45.06     1.21        not run     not run
    1.3 900 MHz  whole run   51.79     3.59      10.21          13.25             24.74     1.21        not run     not run
    1.2 grade    bank phase  82.49     4.45      11.90          15.95             50.19     1.22        2.082       1.954
    1.3 1.0 GHz  bank phase  82.29     4.51      11.91          15.95             49.92     1.22        1.996       1.950
    1.2 grade    whole run   79.56     4.17      11.02          14.47             49.90     1.22        not run     not run
    1.3 1.0 GHz  whole run   56.84     4.12      11.02          14.47             27.23     1.22        not run     not run
    ===========  ==========  ========  ========  =============  ================  ========  ==========  ==========  ==========

Full drain falls a little instead of rising by the gates' own power
(74.75 against 74.93 mW, 82.29 against 82.49 mW): in the bank phase the
enables are low in a few cycles, and the macros draw 45.12 against 45.36
and 49.92 against 50.19 mW, while the clock group rises by 0.05 and
0.06 mW for the gates. Both are within the bound of 1.02 times the
released figure. The whole-run average falls by 28.2% and 28.6%
(``scripts/check_average_power.py``)::

    PASS check_average_power: uoq-average-cg-900 51.79 mW against uoq-average-released-900 72.16 mW, 28.2% lower, limit 57.70 mW (at most 57.70 mW and 0.80 of the released)
    PASS check_average_power: uoq-average-cg-1000 56.84 mW against uoq-average-released-1000 79.56 mW, 28.6% lower, limit 63.60 mW (at most 63.60 mW and 0.80 of the released)

Verification
------------

From the record run, on the patched RTL and model of ``build/cg_src`` and
each ECO netlist:

- The locked bench's twelve runs (``bench`` 17 of 17 items) pass in both
  ECO configurations, with the gated-clock bench as extra bench.
  Coverage: 99.6% of lines and 95.0% of branches by the design's own
  bench. Mutants: 93.3% of all and 95.0% of control mutants killed by the
  design's own bench; the three survivors are those of releases 1.0 to
  1.2, which ``make mutant-proofs`` proves equivalent.
- Gate-level simulation (``gatesim`` 24 of 24) passes on each ECO
  netlist.
- The ECO netlists are equivalent to the patched RTL's synthesis
  (``make cg_equiv``; the checker's verdict EQUIVALENT, exit 0, for each
  grade), and sign-off's ``equiv`` passed.
- The own checks pass on each ECO netlist: scan shift through all 24
  chains (289 to 290 flops, 17 and 15 lockup latches), four-state reset,
  gate-level BIST through the TAP with faults, SLVT share (1.28% of 45,298
  cells, 2.01% of 46,156) and the drop at 1.25 times scan-shift power
  (0.69% VDD and 0.74% VSS at 900 MHz, 0.69% and 0.73% at 1.0 GHz).
- ``make cg_check_views`` held each ECO's views to its layout and passed.

Sign-off reports of the record run
----------------------------------

1.0 GHz (``signoff/uoq_cg_1000.toml``)::

    PASS  frozen       7 of 7 items passed, 588 s
    PASS  electrical   31 of 31 items passed, 2794 s
    PASS  slack        117 of 117 items passed, 2804 s
    PASS  power        4 of 4 items passed, 3006 s
            note: activity is counted from 574.5 to 1214.5 ns of the run's 1316.5
    PASS  ir           2 of 2 items passed, 3237 s
    PASS  sdc          49 of 49 items passed, 7666 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS uoq-cg-1000: 30 passed; not applicable: antenna, levels, faults, record

900 MHz (``signoff/uoq_cg.toml``), run again alone in a copy of the
record run's build after the first run was killed for memory::

    PASS  frozen       7 of 7 items passed, 394 s
    FAIL  electrical   16 of 31 items passed, 2243 s
            fail slew/func/SS: 18 pins over; worst u_bank7.u_read_gate.u_icg/SE 0.7208 ns (at most 0.32), u_bank7.u_write_gate.u_icg/SE 0.7208 ns (at most 0.32)
    PASS  slack        117 of 117 items passed, 2252 s
    SIGNOFF FAIL uoq-cg (not signed off): 29 passed; failed: electrical; not applicable: antenna, levels, faults, record
