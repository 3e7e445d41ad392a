.. Written by flow/spare_reach.py (make spare-reach).

.. list-table:: Distance to the nearest complete cluster (Manhattan)
   :header-rows: 1
   :widths: 24 12 14 14 14 14

   * - unit
     - cells
     - mean
     - 99%
     - farthest
     - reach
   * - ``u_combiner``
     - 6,772
     - 61 um
     - 117 um
     - 127 um
     - 159 um
   * - ``u_polyphase``
     - 3,106
     - 73 um
     - 139 um
     - 150 um
     - 171 um
   * - ``u_correlator``
     - 2,778
     - 71 um
     - 136 um
     - 162 um
     - 179 um
   * - ``u_cluster``
     - 4,801
     - 75 um
     - 136 um
     - 146 um
     - 183 um
   * - ``u_transform``
     - 7,961
     - 73 um
     - 138 um
     - 152 um
     - 215 um
   * - ``u_counters``
     - 802
     - 71 um
     - 133 um
     - 137 um
     - 222 um
   * - ``u_cfar``
     - 5,767
     - 77 um
     - 140 um
     - 152 um
     - 242 um
   * - ``u_input``
     - 66
     - 79 um
     - 146 um
     - 150 um
     - 692 um
   * - ``u_report_fifo``
     - 483
     - 71 um
     - 130 um
     - 134 um
     - 963 um
   * - ``u_bist``
     - 442
     - 82 um
     - 135 um
     - 150 um
     - 1015 um
   * - ``u_control``
     - 42
     - 50 um
     - 74 um
     - 85 um
     - 1123 um
   * - ``u_registers``
     - 332
     - 81 um
     - 132 um
     - 143 um
     - 2190 um
