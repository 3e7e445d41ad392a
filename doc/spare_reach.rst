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
     - 6,738
     - 62 um
     - 118 um
     - 127 um
     - 159 um
   * - ``u_polyphase``
     - 3,092
     - 73 um
     - 141 um
     - 150 um
     - 171 um
   * - ``u_correlator``
     - 2,801
     - 68 um
     - 134 um
     - 147 um
     - 179 um
   * - ``u_cluster``
     - 4,803
     - 75 um
     - 137 um
     - 147 um
     - 183 um
   * - ``u_transform``
     - 7,958
     - 76 um
     - 141 um
     - 151 um
     - 215 um
   * - ``u_counters``
     - 791
     - 75 um
     - 139 um
     - 143 um
     - 222 um
   * - ``u_cfar``
     - 5,760
     - 73 um
     - 139 um
     - 152 um
     - 242 um
   * - ``u_input``
     - 67
     - 93 um
     - 146 um
     - 150 um
     - 692 um
   * - ``u_report_fifo``
     - 477
     - 73 um
     - 129 um
     - 135 um
     - 963 um
   * - ``u_bist``
     - 437
     - 82 um
     - 139 um
     - 148 um
     - 1015 um
   * - ``u_control``
     - 36
     - 67 um
     - 116 um
     - 126 um
     - 1123 um
   * - ``u_registers``
     - 331
     - 78 um
     - 132 um
     - 142 um
     - 2190 um
