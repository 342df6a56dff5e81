Clock trunk record
==================

The core_clk trunk runs from the south pin through an LVT root buffer to a hub
in the middle of the central band, and from there through three branch buffers
to the eight regional gates and through a fourth to the ungated tap. The table
gives the arrival at each trunk buffer output and gate output, in ps after the
trunk's input pin, as ``scripts/clock_record.tcl`` (``make clock-record``)
measured it on the routed database of run R1 (``6_final.odb``) with the
parasitics that sign-off extracted from it, one corner loaded at a time. The
port adds about 26 ps at SS ahead of the trunk input.

.. list-table::
   :header-rows: 1

   * - point
     - SS
     - TT
     - FF
   * - ``clock_trunk_root/Y``
     - 32.3
     - 22.0
     - 16.2
   * - ``clock_trunk_hub/Y``
     - 83.6
     - 64.0
     - 52.7
   * - ``clock_trunk_west/Y``
     - 119.1
     - 91.4
     - 75.9
   * - ``clock_trunk_east/Y``
     - 127.9
     - 100.2
     - 84.5
   * - ``clock_trunk_ports/Y``
     - 132.6
     - 103.9
     - 87.8
   * - ``clock_tap_core/Y``
     - 107.4
     - 81.8
     - 67.0
   * - ``pair_region[0].pair_gate.gate/GCLK``
     - 165.4
     - 130.0
     - 109.9
   * - ``pair_region[1].pair_gate.gate/GCLK``
     - 181.2
     - 145.1
     - 124.5
   * - ``pair_region[2].pair_gate.gate/GCLK``
     - 167.0
     - 130.9
     - 110.4
   * - ``pair_region[3].pair_gate.gate/GCLK``
     - 179.1
     - 143.2
     - 122.6
   * - ``port_region[0].port_gate.gate/GCLK``
     - 178.8
     - 142.4
     - 121.7
   * - ``port_region[1].port_gate.gate/GCLK``
     - 177.2
     - 140.8
     - 120.0
   * - ``port_region[2].port_gate.gate/GCLK``
     - 174.3
     - 138.0
     - 117.4
   * - ``port_region[3].port_gate.gate/GCLK``
     - 175.2
     - 139.0
     - 118.4

Over all 14,395 core_clk register clock pins (14,385 flops and the ten macro
clock pins on core_clk), routed, and in brackets the same figure on the
clock-tree database with wires estimated on M5:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
     - limit
   * - insertion (ps)
     - 452.0 fail (455.7)
     - 354.2 fail (355.4)
     - 299.5 pass (299.7)
     - at most 350 ps
   * - skew, latest less earliest (ps)
     - 110.8 fail (95.8)
     - 97.2 fail (84.4)
     - 90.2 fail (78.9)
     - at most 80 ps
   * - gate output spread (ps)
     - 15.8 pass (14.4)
     - 15.1 pass (13.7)
     - 14.5 pass (13.2)
     - at most 25 ps
   * - flops behind a gate (%)
     - 85.5 pass (85.5)
     - 85.5 pass (85.5)
     - 85.5 pass (85.5)
     - at least 75%

Insertion misses its limit at SS by 102 ps and at TT by 4 ps, and skew misses
at every corner. The trunk and gates take 165 to 181 ps at SS, and the trees
below the gates about 270 ps more. Two causes are known. The gates, swapped to
``ICGx5`` in the tree stage, were legalized as placed cells and ended 25 to
50 um from their taps, which put a long wire between each branch buffer and its
gate; the stage now fixes them at their taps. And each pair tree spans its two
banks and reaches its beam inputs in the west band, so it is four or five
buffers deep. Skew grew from 96 ps to 111 ps at SS with routed wires.
