Worst paths of the sign-off run on eco-2, one per mode and check
================================================================

Written by ``flow/path_excerpts.py`` from the sign-off run's timing reports (timing/MODE/CORNER/setup.rpt
and hold.rpt), cut to the start, the end and the slack of each worst path. Setup is read at SS, hold at FF
and SS, with extracted parasitics.

func SS setup: worst 11.4 ps
----------------------------

.. code-block:: text

   Startpoint: u_axi_front.wr_slot[1]$_DFF_P_
   Endpoint: u_queue_state.g_queue[8].u_count_gate.u_icg
   Path Group: clk
   Path Type: max
                                           1.4218   data arrival time
                                           1.4333   data required time
                                          -1.4218   data arrival time
                                           0.0114   slack (MET)

func FF hold: worst 6.6 ps
--------------------------

.. code-block:: text

   Startpoint: axi_awid[1] (input port clocked by clk)
   Endpoint: u_axi_front.stage_id[9]$_DFF_P_
   Path Group: clk
   Path Type: min
                                           0.3542   data arrival time
                                           0.3477   data required time
                                          -0.3542   data arrival time
                                           0.0066   slack (MET)

func SS hold: worst 12.2 ps
---------------------------

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_queue_state.g_queue[37].valid_bits[5]$_SDFF_PP0_
   Path Group: clk
   Path Type: min
                                           0.5372   data arrival time
                                           0.5250   data required time
                                          -0.5372   data arrival time
                                           0.0122   slack (MET)

bist SS setup: worst 11.7 ps
----------------------------

.. code-block:: text

   Startpoint: u_descriptors.quota_valid$_SDFF_PP0_
   Endpoint: u_queue_state.quota_back[23]$_DFF_P_
   Path Group: clk
   Path Type: max
                                           1.5448   data arrival time
                                           1.5565   data required time
                                          -1.5448   data arrival time
                                           0.0117   slack (MET)

bist FF hold: worst 6.6 ps
--------------------------

.. code-block:: text

   Startpoint: axi_awid[1] (input port clocked by clk)
   Endpoint: u_axi_front.stage_id[9]$_DFF_P_
   Path Group: clk
   Path Type: min
                                           0.3543   data arrival time
                                           0.3477   data required time
                                          -0.3543   data arrival time
                                           0.0066   slack (MET)

bist SS hold: worst 12.3 ps
---------------------------

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_queue_state.g_queue[37].valid_bits[5]$_SDFF_PP0_
   Path Group: clk
   Path Type: min
                                           0.5373   data arrival time
                                           0.5250   data required time
                                          -0.5373   data arrival time
                                           0.0123   slack (MET)

shift SS setup: worst 300.7 ps
------------------------------

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_queue_state.g_queue[47].body_bits[1]$_SDFF_PP0_
   Path Group: path delay
   Path Type: max
                                           0.8553   data arrival time
                                           1.1561   data required time
                                          -0.8553   data arrival time
                                           0.3007   slack (MET)

shift FF hold: worst 6.6 ps
---------------------------

.. code-block:: text

   Startpoint: axi_awid[1] (input port clocked by clk)
   Endpoint: u_axi_front.stage_id[9]$_DFF_P_
   Path Group: clk
   Path Type: min
                                           0.3542   data arrival time
                                           0.3477   data required time
                                          -0.3542   data arrival time
                                           0.0066   slack (MET)

shift SS hold: worst 12.2 ps
----------------------------

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_queue_state.g_queue[37].valid_bits[5]$_SDFF_PP0_
   Path Group: clk
   Path Type: min
                                           0.5372   data arrival time
                                           0.5250   data required time
                                          -0.5372   data arrival time
                                           0.0122   slack (MET)

