Worst paths of the sign-off run on route-2, one per mode and check
==================================================================

Written by ``flow/path_excerpts.py`` from the sign-off run's timing reports (timing/MODE/CORNER/setup.rpt
and hold.rpt), cut to the start, the end and the slack of each worst path. Setup is read at SS, hold at FF
and SS, with extracted parasitics.

func SS setup: worst -15.2 ps
-----------------------------

.. code-block:: text

   Startpoint: u_descriptors.quota_valid$_SDFF_PP0_
   Endpoint: u_queue_state.quota_back[22]$_DFF_P_
   Path Group: clk
   Path Type: max
                                           1.5715   data arrival time
                                           1.5563   data required time
                                          -1.5715   data arrival time
                                          -0.0152   slack (VIOLATED)

func FF hold: worst 5.6 ps
--------------------------

.. code-block:: text

   Startpoint: axi_awid[1] (input port clocked by clk)
   Endpoint: u_axi_front.stage_id[9]$_DFF_P_
   Path Group: clk
   Path Type: min
                                           0.3532   data arrival time
                                           0.3476   data required time
                                          -0.3532   data arrival time
                                           0.0056   slack (MET)

func SS hold: worst 10.1 ps
---------------------------

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_queue_state.g_queue[37].valid_bits[5]$_SDFF_PP0_
   Path Group: clk
   Path Type: min
                                           0.5357   data arrival time
                                           0.5256   data required time
                                          -0.5357   data arrival time
                                           0.0101   slack (MET)

bist SS setup: worst -15.2 ps
-----------------------------

.. code-block:: text

   Startpoint: u_descriptors.quota_valid$_SDFF_PP0_
   Endpoint: u_queue_state.quota_back[22]$_DFF_P_
   Path Group: clk
   Path Type: max
                                           1.5715   data arrival time
                                           1.5563   data required time
                                          -1.5715   data arrival time
                                          -0.0152   slack (VIOLATED)

bist FF hold: worst 5.5 ps
--------------------------

.. code-block:: text

   Startpoint: axi_awid[1] (input port clocked by clk)
   Endpoint: u_axi_front.stage_id[9]$_DFF_P_
   Path Group: clk
   Path Type: min
                                           0.3532   data arrival time
                                           0.3476   data required time
                                          -0.3532   data arrival time
                                           0.0055   slack (MET)

bist SS hold: worst 10.7 ps
---------------------------

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_queue_state.g_queue[37].valid_bits[5]$_SDFF_PP0_
   Path Group: clk
   Path Type: min
                                           0.5363   data arrival time
                                           0.5256   data required time
                                          -0.5363   data arrival time
                                           0.0107   slack (MET)

shift SS setup: worst 283.4 ps
------------------------------

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_queue_state.g_queue[47].body_bits[1]$_SDFF_PP0_
   Path Group: path delay
   Path Type: max
                                           0.8727   data arrival time
                                           1.1560   data required time
                                          -0.8727   data arrival time
                                           0.2834   slack (MET)

shift FF hold: worst 5.6 ps
---------------------------

.. code-block:: text

   Startpoint: axi_awid[1] (input port clocked by clk)
   Endpoint: u_axi_front.stage_id[9]$_DFF_P_
   Path Group: clk
   Path Type: min
                                           0.3532   data arrival time
                                           0.3476   data required time
                                          -0.3532   data arrival time
                                           0.0056   slack (MET)

shift SS hold: worst 10.1 ps
----------------------------

.. code-block:: text

   Startpoint: scan_in[8] (input port clocked by clk)
   Endpoint: u_queue_state.g_queue[37].valid_bits[5]$_SDFF_PP0_
   Path Group: clk
   Path Type: min
                                           0.5357   data arrival time
                                           0.5256   data required time
                                          -0.5357   data arrival time
                                           0.0101   slack (MET)

