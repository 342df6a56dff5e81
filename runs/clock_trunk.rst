Clock trunk record
==================

The core_clk trunk runs from the south pin through an LVT root buffer to a hub
in the middle of the central band, and from there through three branch buffers
to the eight regional gates and through a fourth to the ungated tap. The table
gives the arrival at each trunk buffer output and gate output, in ps after the
trunk's input pin, measured by ``scripts/clock_record.tcl`` (``make
clock-record``) with one corner loaded at a time. The figures below are from the
clock-tree database of run R1 (``5_cts.odb`` of P3's placement) with wires
estimated on M5; the routed figures follow in the record of R1.

.. list-table::
   :header-rows: 1

   * - point
     - SS
     - TT
     - FF
   * - ``clock_trunk_root/Y``
     - 34.3
     - 23.4
     - 17.2
   * - ``clock_trunk_hub/Y``
     - 92.9
     - 71.1
     - 58.6
   * - ``clock_trunk_west/Y``
     - 131.6
     - 100.2
     - 82.6
   * - ``clock_trunk_east/Y``
     - 138.8
     - 107.4
     - 89.8
   * - ``clock_trunk_ports/Y``
     - 141.0
     - 109.3
     - 91.6
   * - ``clock_tap_core/Y``
     - 118.5
     - 90.1
     - 74.1
   * - ``pair_region[0].pair_gate.gate/GCLK``
     - 177.7
     - 138.3
     - 115.8
   * - ``pair_region[1].pair_gate.gate/GCLK``
     - 192.0
     - 151.9
     - 129.0
   * - ``pair_region[2].pair_gate.gate/GCLK``
     - 179.3
     - 139.2
     - 116.2
   * - ``pair_region[3].pair_gate.gate/GCLK``
     - 192.0
     - 151.9
     - 129.0
   * - ``port_region[0].port_gate.gate/GCLK``
     - 187.4
     - 147.8
     - 125.5
   * - ``port_region[1].port_gate.gate/GCLK``
     - 185.5
     - 146.0
     - 123.7
   * - ``port_region[2].port_gate.gate/GCLK``
     - 180.9
     - 141.4
     - 119.0
   * - ``port_region[3].port_gate.gate/GCLK``
     - 182.2
     - 142.9
     - 120.5

The figures over all 14,395 core_clk register clock pins (14,385 flops and the
ten macro clock pins on core_clk):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - insertion (ps)
     - 455.7 (fail)
     - 355.4 (fail)
     - 299.7 (pass)
     - at most 350 ps
   * - skew, latest less earliest (ps)
     - 95.8 (fail)
     - 84.4 (fail)
     - 78.9 (pass)
     - at most 80 ps
   * - gate output spread (ps)
     - 14.4 (pass)
     - 13.7 (pass)
     - 13.2 (pass)
     - at most 25 ps
   * - flops behind a gate (%)
     - 85.5 (pass)
     - 85.5 (pass)
     - 85.5 (pass)
     - at least 75%

Insertion misses its limit at SS by 106 ps and at TT by 5 ps, and skew misses
at SS and TT. The trunk and gates take about 190 ps at SS; the trees below the
pair gates, which span two banks and reach their beam inputs in the west band,
take about 260 ps more.
