Queue depth from the placed cell count
======================================

The specification plans 48 queue entries and accepts 32 to 64, to be set after the first synthesis so that the block comes nearest 50,000 standard cells as placed. Each depth was synthesized and taken through the flow to the end of placement (setup, floorplan, power grid, global placement, scan stitching, repair and detailed placement) from one RTL state, at four or three threads each.

Commands::

   make place QUEUE_DEPTH=N SYNTH_OUT=build/depthN/synth \
        NETLIST=build/depthN/synth/bonito_bpu.v FLOW_OUT=build/depthN/flow

The placed count excludes tap and end-cap cells. Synthesis gives about 620 cells per entry, and placement adds buffers for fanout, slew and timing and the inverters behind the scan flops, whose only output is inverted.

.. list-table::
   :header-rows: 1

   * - depth
     - synthesized cells
     - placed cells
     - placed WNS at SS (ps)
     - core (um2)
   * - 32
     - 37,035
     - 45,281
     - +47.2
     - 16,139
   * - 36
     - 38,449
     - 46,778
     - +40.0
     - 16,666
   * - 37
     - 39,269
     - 47,863
     - +34.6
     - 16,841
   * - 38
     - 39,882
     - 48,559
     - +31.7
     - 17,020
   * - 39
     - 40,709
     - 52,795
     - +32.7
     - 17,289
   * - 40
     - 41,014
     - 52,436
     - +54.0
     - 17,468
   * - 48
     - 47,186
     - 61,046
     - +31.8
     - 19,274

The 32 row and the 48 row were placed before the history and queue wrappers lost their constant mask registers (252 flops), and the others after. Repair adds a varying number of buffers from one depth to the next (39 entries placed more cells than 40), so neighbouring depths differ by up to 3,000 cells.

Depth 38 comes nearest 50,000 placed cells (48,559, 2.9% short) and is the chosen value of ``QUEUE_DEPTH``. Depth 39 and 40 overshoot by 5.6% and 4.9%. The figure is re-measured on every placed run and given in the runs table.
