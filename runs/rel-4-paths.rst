Worst paths of the sign-off run on rel-4, one per mode and check
================================================================

Written by ``flow/path_excerpts.py`` from the sign-off run's timing reports (timing/MODE/CORNER/setup.rpt
and hold.rpt): each worst path whole, clock and data, cell by cell. Times are in ns, capacitance in fF.
Setup is read at SS, hold at FF and SS, with extracted parasitics.

func SS setup: worst 4.4 ps
---------------------------

.. code-block:: text

   Startpoint: axi_wvalid (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5605    0.0961    0.0605    0.0605 ^ clk (in)
        2    6.3876    0.0215    0.0502    0.1107 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.6527    0.0179    0.0352    0.1459 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.8356    0.0112    0.0273    0.1732 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.0005    0.0113    0.0243    0.1974 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8786    0.0112    0.0243    0.2217 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8055    0.0111    0.0242    0.2459 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8115    0.0111    0.0241    0.2701 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6133    0.0109    0.0240    0.2941 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.0564    0.0221    0.0294    0.3235 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.4437    0.0442    0.0409    0.3644 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   31.7981    0.0460    0.0534    0.4177 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.0548    0.0222    0.0490    0.4667 ^ clkbuf_leaf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3189    0.0244    0.0310    0.4977 ^ u_tracker.g_group[17].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    3.0812    0.0125    0.0289    0.5266 ^ clkbuf_0_u_tracker.g_group[17].group_gclk/Y (BUFx12_ASAP7_75t_L)
        8    5.5890    0.0148    0.0268    0.5533 ^ clkbuf_1_1__f_u_tracker.g_group[17].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0149    0.0006    0.5539 ^ u_tracker.g_group[17].group_free[9]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.6400    1.1939 ^ input external delay
        1   14.9540    0.0710    0.0349    1.2288 ^ axi_wvalid (in)
        2    3.5931    0.0134    0.0232    1.2521 ^ input463/Y (BUFx12f_ASAP7_75t_SL)
        2    3.0687    0.0159    0.0207    1.2728 ^ _079263_/Y (AND2x4_ASAP7_75t_SL)
        2    2.6688    0.0098    0.0074    1.2802 v _079419_/Y (INVx4_ASAP7_75t_SL)
        1   11.1522    0.0656    0.0264    1.3066 ^ _095181_/Y (NOR2x2_ASAP7_75t_SL)
                       0.0697    0.0092    1.3158 ^ u_axi_front.g_hold[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                           1.3158   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   20.9754    0.0938    0.0533    1.2293 ^ clk (in)
        2    5.9893    0.0210    0.0449    1.2742 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.7762    0.0181    0.0314    1.3056 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    6.6357    0.0196    0.0301    1.3357 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    7.3071    0.0203    0.0319    1.3676 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   11.3898    0.0154    0.0212    1.3888 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   13.7883    0.0249    0.0363    1.4251 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0314    0.0063    1.4314 ^ u_axi_front.g_hold[1].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                -0.0350    1.3964   clock uncertainty
                                 0.0000    1.3964   clock reconvergence pessimism
                                -0.0762    1.3202   library setup time
                                           1.3202   data required time
   -------------------------------------------------------------------------------------
                                           1.3202   data required time
                                          -1.3158   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0044   slack (MET)

func FF hold: worst -4.0 ps
---------------------------

.. code-block:: text

   Startpoint: axi_wdata[196] (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].data[196]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.4503    0.0376    0.0352    0.0352 ^ clk (in)
        2    6.3043    0.0120    0.0247    0.0598 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5559    0.0094    0.0193    0.0791 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.7805    0.0063    0.0146    0.0938 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9453    0.0064    0.0131    0.1068 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8235    0.0063    0.0131    0.1200 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7504    0.0063    0.0130    0.1330 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7564    0.0063    0.0130    0.1460 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5716    0.0062    0.0130    0.1590 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.9596    0.0116    0.0149    0.1739 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.2232    0.0207    0.0203    0.1942 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   31.3021    0.0233    0.0266    0.2208 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.6198    0.0123    0.0287    0.2495 ^ clkbuf_leaf_30_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2684    0.0103    0.0130    0.2624 ^ u_tracker.g_group[26].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    2.6200    0.0067    0.0140    0.2764 ^ clkbuf_0_u_tracker.g_group[26].group_gclk/Y (BUFx12_ASAP7_75t_L)
        8    5.6324    0.0082    0.0140    0.2904 ^ clkbuf_1_0__f_u_tracker.g_group[26].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0087    0.0010    0.2914 ^ u_tracker.g_group[26].group_free[1]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2914 v input external delay
        1    2.2001    0.0084    0.0023    0.2937 v axi_wdata[196] (in)
        1    4.1519    0.0153    0.0164    0.3100 v hold16962/Y (BUFx2_ASAP7_75t_R)
        2    1.2084    0.0063    0.0170    0.3270 v input280/Y (BUFx2_ASAP7_75t_L)
                       0.0063    0.0001    0.3271 v u_axi_front.g_hold[1].data[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3271   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.0205    0.0384    0.0399    0.0399 ^ clk (in)
        2    6.6935    0.0123    0.0275    0.0673 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.6509    0.0104    0.0221    0.0894 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5104    0.0112    0.0205    0.1099 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    9.4366    0.0126    0.0223    0.1322 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   12.4348    0.0084    0.0159    0.1481 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   16.3609    0.0143    0.0268    0.1750 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5308    0.0122    0.0238    0.1987 ^ u_axi_front.g_hold[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.9376    0.0116    0.0200    0.2187 ^ clkbuf_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
        2    9.8693    0.0148    0.0265    0.2452 ^ clkbuf_1_1_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx8_ASAP7_75t_R)
        9   37.7220    0.0291    0.0273    0.2725 ^ clkbuf_2_3__f_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
       10   10.3649    0.0134    0.0445    0.3170 ^ clkbuf_leaf_7_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
                       0.0135    0.0007    0.3177 ^ u_axi_front.g_hold[1].data[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3257   clock uncertainty
                                 0.0000    0.3257   clock reconvergence pessimism
                                 0.0054    0.3311   library hold time
                                           0.3311   data required time
   -------------------------------------------------------------------------------------
                                           0.3311   data required time
                                          -0.3271   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0040   slack (VIOLATED)

func SS hold: worst 0.9 ps
--------------------------

.. code-block:: text

   Startpoint: axi_wdata[196] (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].data[196]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.9754    0.0938    0.0533    0.0533 ^ clk (in)
        2    5.9893    0.0210    0.0449    0.0982 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1610    0.0170    0.0310    0.1292 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.5431    0.0109    0.0241    0.1533 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7079    0.0110    0.0217    0.1750 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5861    0.0109    0.0217    0.1967 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5129    0.0108    0.0216    0.2182 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5190    0.0109    0.0215    0.2398 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4141    0.0107    0.0215    0.2613 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.5647    0.0212    0.0262    0.2874 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   19.2736    0.0420    0.0362    0.3236 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   29.1655    0.0429    0.0467    0.3703 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4    8.2604    0.0190    0.0416    0.4120 ^ clkbuf_leaf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0264    0.0200    0.0250    0.4370 ^ u_tracker.g_group[17].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    2.4961    0.0118    0.0246    0.4616 ^ clkbuf_0_u_tracker.g_group[17].group_gclk/Y (BUFx12_ASAP7_75t_L)
        8    4.5696    0.0137    0.0234    0.4850 ^ clkbuf_1_1__f_u_tracker.g_group[17].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0138    0.0004    0.4854 ^ u_tracker.g_group[17].group_free[9]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.4854 v input external delay
        1    2.1195    0.0184    0.0043    0.4897 v axi_wdata[196] (in)
        1    4.0611    0.0301    0.0371    0.5268 v hold16962/Y (BUFx2_ASAP7_75t_R)
        2    1.0116    0.0114    0.0296    0.5564 v input280/Y (BUFx2_ASAP7_75t_L)
                       0.0114    0.0001    0.5565 v u_axi_front.g_hold[1].data[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.5565   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5605    0.0961    0.0605    0.0605 ^ clk (in)
        2    6.3876    0.0215    0.0502    0.1107 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.2679    0.0190    0.0356    0.1463 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1274    0.0205    0.0342    0.1805 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    8.4855    0.0223    0.0367    0.2171 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   11.9748    0.0161    0.0243    0.2414 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   15.4780    0.0271    0.0413    0.2827 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3186    0.0249    0.0401    0.3228 ^ u_axi_front.g_hold[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.6528    0.0230    0.0403    0.3631 ^ clkbuf_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
        2    9.4449    0.0292    0.0482    0.4113 ^ clkbuf_1_1_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx8_ASAP7_75t_R)
        9   35.8121    0.0606    0.0569    0.4682 ^ clkbuf_2_3__f_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
       10    9.6013    0.0251    0.0729    0.5410 ^ clkbuf_leaf_7_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
                       0.0251    0.0007    0.5417 ^ u_axi_front.g_hold[1].data[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5497   clock uncertainty
                                 0.0000    0.5497   clock reconvergence pessimism
                                 0.0059    0.5556   library hold time
                                           0.5556   data required time
   -------------------------------------------------------------------------------------
                                           0.5556   data required time
                                          -0.5565   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0009   slack (MET)

bist SS setup: worst 4.5 ps
---------------------------

.. code-block:: text

   Startpoint: axi_wvalid (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5605    0.0961    0.0605    0.0605 ^ clk (in)
        2    6.3876    0.0215    0.0502    0.1107 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.6527    0.0179    0.0352    0.1459 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.8356    0.0112    0.0273    0.1732 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.0005    0.0113    0.0243    0.1974 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8786    0.0112    0.0243    0.2217 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8055    0.0111    0.0242    0.2459 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8115    0.0111    0.0241    0.2701 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6133    0.0109    0.0240    0.2941 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.0564    0.0221    0.0294    0.3235 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.4437    0.0442    0.0409    0.3644 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   31.7981    0.0460    0.0534    0.4177 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.0548    0.0222    0.0490    0.4667 ^ clkbuf_leaf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3094    0.0242    0.0310    0.4977 ^ u_tracker.g_group[16].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    2.7138    0.0122    0.0286    0.5263 ^ clkbuf_0_u_tracker.g_group[16].group_gclk/Y (BUFx12_ASAP7_75t_L)
        8    6.4893    0.0157    0.0272    0.5535 ^ clkbuf_1_0__f_u_tracker.g_group[16].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0157    0.0004    0.5539 ^ u_tracker.g_group[16].group_free[12]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.6400    1.1939 ^ input external delay
        1   14.9540    0.0710    0.0349    1.2288 ^ axi_wvalid (in)
        2    3.5931    0.0134    0.0232    1.2520 ^ input463/Y (BUFx12f_ASAP7_75t_SL)
        2    3.0687    0.0159    0.0207    1.2727 ^ _079263_/Y (AND2x4_ASAP7_75t_SL)
        2    2.6688    0.0098    0.0074    1.2801 v _079419_/Y (INVx4_ASAP7_75t_SL)
        1   11.1522    0.0656    0.0264    1.3065 ^ _095181_/Y (NOR2x2_ASAP7_75t_SL)
                       0.0697    0.0092    1.3157 ^ u_axi_front.g_hold[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                                           1.3157   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   20.9754    0.0938    0.0533    1.2293 ^ clk (in)
        2    5.9893    0.0210    0.0449    1.2742 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.7762    0.0181    0.0314    1.3056 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    6.6357    0.0196    0.0301    1.3357 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    7.3071    0.0203    0.0319    1.3676 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   11.3898    0.0154    0.0212    1.3888 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   13.7883    0.0249    0.0363    1.4251 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
                       0.0314    0.0063    1.4314 ^ u_axi_front.g_hold[1].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
                                -0.0350    1.3964   clock uncertainty
                                 0.0000    1.3964   clock reconvergence pessimism
                                -0.0762    1.3202   library setup time
                                           1.3202   data required time
   -------------------------------------------------------------------------------------
                                           1.3202   data required time
                                          -1.3157   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0045   slack (MET)

bist FF hold: worst -3.9 ps
---------------------------

.. code-block:: text

   Startpoint: axi_wdata[196] (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].data[196]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.4503    0.0376    0.0352    0.0352 ^ clk (in)
        2    6.3043    0.0120    0.0247    0.0598 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5559    0.0094    0.0193    0.0791 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.7805    0.0063    0.0146    0.0938 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9453    0.0064    0.0131    0.1068 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8235    0.0063    0.0131    0.1200 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7504    0.0063    0.0130    0.1330 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7564    0.0063    0.0130    0.1460 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5716    0.0062    0.0130    0.1590 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.9596    0.0116    0.0149    0.1739 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.2232    0.0207    0.0203    0.1942 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   31.3021    0.0233    0.0266    0.2208 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.9670    0.0127    0.0292    0.2499 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2450    0.0101    0.0131    0.2631 ^ u_tracker.g_group[5].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    2.6102    0.0067    0.0139    0.2770 ^ clkbuf_0_u_tracker.g_group[5].group_gclk/Y (BUFx12_ASAP7_75t_L)
        9    6.3056    0.0085    0.0141    0.2911 ^ clkbuf_1_1__f_u_tracker.g_group[5].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0086    0.0004    0.2915 ^ u_tracker.g_group[5].group_free[2]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2915 v input external delay
        1    2.2001    0.0084    0.0023    0.2937 v axi_wdata[196] (in)
        1    4.1519    0.0153    0.0164    0.3101 v hold16962/Y (BUFx2_ASAP7_75t_R)
        2    1.2084    0.0063    0.0170    0.3271 v input280/Y (BUFx2_ASAP7_75t_L)
                       0.0063    0.0001    0.3272 v u_axi_front.g_hold[1].data[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3272   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.0205    0.0384    0.0399    0.0399 ^ clk (in)
        2    6.6935    0.0123    0.0275    0.0673 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.6509    0.0104    0.0221    0.0894 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5104    0.0112    0.0205    0.1099 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    9.4366    0.0126    0.0223    0.1322 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   12.4348    0.0084    0.0159    0.1481 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   16.3609    0.0143    0.0268    0.1750 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5308    0.0122    0.0238    0.1987 ^ u_axi_front.g_hold[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.9376    0.0116    0.0200    0.2187 ^ clkbuf_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
        2    9.8693    0.0148    0.0265    0.2452 ^ clkbuf_1_1_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx8_ASAP7_75t_R)
        9   37.7220    0.0291    0.0273    0.2725 ^ clkbuf_2_3__f_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
       10   10.3649    0.0134    0.0445    0.3170 ^ clkbuf_leaf_7_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
                       0.0135    0.0007    0.3177 ^ u_axi_front.g_hold[1].data[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3257   clock uncertainty
                                 0.0000    0.3257   clock reconvergence pessimism
                                 0.0054    0.3311   library hold time
                                           0.3311   data required time
   -------------------------------------------------------------------------------------
                                           0.3311   data required time
                                          -0.3272   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0039   slack (VIOLATED)

bist SS hold: worst 0.9 ps
--------------------------

.. code-block:: text

   Startpoint: axi_wdata[196] (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].data[196]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.9754    0.0938    0.0533    0.0533 ^ clk (in)
        2    5.9893    0.0210    0.0449    0.0982 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1610    0.0170    0.0310    0.1292 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.5431    0.0109    0.0241    0.1533 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7079    0.0110    0.0217    0.1750 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5861    0.0109    0.0217    0.1967 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5129    0.0108    0.0216    0.2182 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5190    0.0109    0.0215    0.2398 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4141    0.0107    0.0215    0.2613 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.5647    0.0212    0.0262    0.2874 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   19.2736    0.0420    0.0362    0.3236 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   29.1655    0.0429    0.0467    0.3703 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4    8.2604    0.0190    0.0416    0.4120 ^ clkbuf_leaf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0169    0.0199    0.0250    0.4370 ^ u_tracker.g_group[16].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    2.1287    0.0115    0.0243    0.4613 ^ clkbuf_0_u_tracker.g_group[16].group_gclk/Y (BUFx12_ASAP7_75t_L)
        8    5.4700    0.0146    0.0238    0.4851 ^ clkbuf_1_0__f_u_tracker.g_group[16].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0146    0.0003    0.4854 ^ u_tracker.g_group[16].group_free[12]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.4854 v input external delay
        1    2.1195    0.0184    0.0043    0.4897 v axi_wdata[196] (in)
        1    4.0611    0.0301    0.0371    0.5268 v hold16962/Y (BUFx2_ASAP7_75t_R)
        2    1.0116    0.0114    0.0296    0.5564 v input280/Y (BUFx2_ASAP7_75t_L)
                       0.0114    0.0001    0.5565 v u_axi_front.g_hold[1].data[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.5565   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5605    0.0961    0.0605    0.0605 ^ clk (in)
        2    6.3876    0.0215    0.0502    0.1107 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.2679    0.0190    0.0356    0.1463 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1274    0.0205    0.0342    0.1805 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    8.4855    0.0223    0.0367    0.2171 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   11.9748    0.0161    0.0243    0.2414 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   15.4780    0.0271    0.0413    0.2827 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3186    0.0249    0.0401    0.3228 ^ u_axi_front.g_hold[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.6528    0.0230    0.0403    0.3631 ^ clkbuf_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
        2    9.4449    0.0292    0.0482    0.4113 ^ clkbuf_1_1_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx8_ASAP7_75t_R)
        9   35.8121    0.0606    0.0569    0.4682 ^ clkbuf_2_3__f_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
       10    9.6013    0.0251    0.0729    0.5410 ^ clkbuf_leaf_7_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
                       0.0251    0.0007    0.5417 ^ u_axi_front.g_hold[1].data[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5497   clock uncertainty
                                 0.0000    0.5497   clock reconvergence pessimism
                                 0.0059    0.5556   library hold time
                                           0.5556   data required time
   -------------------------------------------------------------------------------------
                                           0.5556   data required time
                                          -0.5565   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0009   slack (MET)

shift SS setup: worst 279.2 ps
------------------------------

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_queue_state.g_queue[9].credit_value[19]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 v input external delay
        1    0.7817    0.0153    0.0017    0.0017 v rst_n (in)
        3    2.2410    0.0157    0.0274    0.0291 v input476/Y (BUFx2_ASAP7_75t_L)
        1    1.3977    0.0152    0.0336    0.0627 v _066544_/Y (AND2x2_ASAP7_75t_R)
        2    1.3472    0.0317    0.0235    0.0862 ^ _066545_/Y (AOI21x1_ASAP7_75t_R)
       17   30.6039    0.0882    0.0494    0.1355 ^ place12834/Y (BUFx5_ASAP7_75t_L)
        5   23.6372    0.0910    0.1034    0.2389 v _066546_/Y (INVx4_ASAP7_75t_R)
       15   29.1804    0.0696    0.0873    0.3262 v _066547_/Y (AND2x6_ASAP7_75t_R)
       38   42.4776    0.0916    0.0596    0.3858 v place11211/Y (BUFx5_ASAP7_75t_L)
       24   21.0241    0.0808    0.1396    0.5254 v place11200/Y (BUFx3_ASAP7_75t_L)
       66   46.2395    0.1003    0.0588    0.5843 v place11197/Y (BUFx5_ASAP7_75t_L)
       44   24.6920    0.1211    0.1815    0.7658 v place11196/Y (BUFx2_ASAP7_75t_L)
        1    0.7484    0.0235    0.1124    0.8783 v _086584_/Y (OA211x2_ASAP7_75t_R)
                       0.0235    0.0000    0.8783 v u_queue_state.g_queue[9].credit_value[19]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.8783   data arrival time
   
                                 1.1760    1.1760   max_delay
                                -0.0185    1.1575   library setup time
                                           1.1575   data required time
   -------------------------------------------------------------------------------------
                                           1.1575   data required time
                                          -0.8783   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2792   slack (MET)

shift FF hold: worst -4.0 ps
----------------------------

.. code-block:: text

   Startpoint: axi_wdata[196] (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].data[196]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.4503    0.0376    0.0352    0.0352 ^ clk (in)
        2    6.3043    0.0120    0.0247    0.0598 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5559    0.0094    0.0193    0.0791 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.7805    0.0063    0.0146    0.0938 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9453    0.0064    0.0131    0.1068 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8235    0.0063    0.0131    0.1200 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7504    0.0063    0.0130    0.1330 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7564    0.0063    0.0130    0.1460 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5716    0.0062    0.0130    0.1590 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.9596    0.0116    0.0149    0.1739 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   20.2232    0.0207    0.0203    0.1942 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   31.3021    0.0233    0.0266    0.2208 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4   11.6198    0.0123    0.0287    0.2495 ^ clkbuf_leaf_30_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2684    0.0103    0.0130    0.2624 ^ u_tracker.g_group[26].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    2.6200    0.0067    0.0140    0.2764 ^ clkbuf_0_u_tracker.g_group[26].group_gclk/Y (BUFx12_ASAP7_75t_L)
        8    5.6324    0.0082    0.0140    0.2904 ^ clkbuf_1_0__f_u_tracker.g_group[26].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0087    0.0010    0.2914 ^ u_tracker.g_group[26].group_free[1]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.2914 v input external delay
        1    2.2001    0.0084    0.0023    0.2937 v axi_wdata[196] (in)
        1    4.1519    0.0153    0.0164    0.3100 v hold16962/Y (BUFx2_ASAP7_75t_R)
        2    1.2084    0.0063    0.0170    0.3270 v input280/Y (BUFx2_ASAP7_75t_L)
                       0.0063    0.0001    0.3271 v u_axi_front.g_hold[1].data[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.3271   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.0205    0.0384    0.0399    0.0399 ^ clk (in)
        2    6.6935    0.0123    0.0275    0.0673 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.6509    0.0104    0.0221    0.0894 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5104    0.0112    0.0205    0.1099 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    9.4366    0.0126    0.0223    0.1322 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   12.4348    0.0084    0.0159    0.1481 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   16.3609    0.0143    0.0268    0.1750 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5308    0.0122    0.0238    0.1987 ^ u_axi_front.g_hold[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.9376    0.0116    0.0200    0.2187 ^ clkbuf_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
        2    9.8693    0.0148    0.0265    0.2452 ^ clkbuf_1_1_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx8_ASAP7_75t_R)
        9   37.7220    0.0291    0.0273    0.2725 ^ clkbuf_2_3__f_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
       10   10.3649    0.0134    0.0445    0.3170 ^ clkbuf_leaf_7_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
                       0.0135    0.0007    0.3177 ^ u_axi_front.g_hold[1].data[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3257   clock uncertainty
                                 0.0000    0.3257   clock reconvergence pessimism
                                 0.0054    0.3311   library hold time
                                           0.3311   data required time
   -------------------------------------------------------------------------------------
                                           0.3311   data required time
                                          -0.3271   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0040   slack (VIOLATED)

shift SS hold: worst 0.9 ps
---------------------------

.. code-block:: text

   Startpoint: axi_wdata[196] (input port clocked by clk)
   Endpoint: u_axi_front.g_hold[1].data[196]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   20.9754    0.0938    0.0533    0.0533 ^ clk (in)
        2    5.9893    0.0210    0.0449    0.0982 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.1610    0.0170    0.0310    0.1292 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.5431    0.0109    0.0241    0.1533 ^ delaybuf_55_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7079    0.0110    0.0217    0.1750 ^ delaybuf_56_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5861    0.0109    0.0217    0.1967 ^ delaybuf_57_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5129    0.0108    0.0216    0.2182 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5190    0.0109    0.0215    0.2398 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4141    0.0107    0.0215    0.2613 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    7.5647    0.0212    0.0262    0.2874 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   19.2736    0.0420    0.0362    0.3236 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        9   29.1655    0.0429    0.0467    0.3703 ^ delaybuf_53_clk/Y (BUFx12_ASAP7_75t_L)
        4    8.2604    0.0190    0.0416    0.4120 ^ clkbuf_leaf_26_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0264    0.0200    0.0250    0.4370 ^ u_tracker.g_group[17].u_group_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    2.4961    0.0118    0.0246    0.4616 ^ clkbuf_0_u_tracker.g_group[17].group_gclk/Y (BUFx12_ASAP7_75t_L)
        8    4.5696    0.0137    0.0234    0.4850 ^ clkbuf_1_1__f_u_tracker.g_group[17].group_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0138    0.0004    0.4854 ^ u_tracker.g_group[17].group_free[9]$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.4854 v input external delay
        1    2.1195    0.0184    0.0043    0.4897 v axi_wdata[196] (in)
        1    4.0611    0.0301    0.0371    0.5268 v hold16962/Y (BUFx2_ASAP7_75t_R)
        2    1.0116    0.0114    0.0296    0.5564 v input280/Y (BUFx2_ASAP7_75t_L)
                       0.0114    0.0001    0.5565 v u_axi_front.g_hold[1].data[196]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.5565   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.5605    0.0961    0.0605    0.0605 ^ clk (in)
        2    6.3876    0.0215    0.0502    0.1107 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    6.2679    0.0190    0.0356    0.1463 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1274    0.0205    0.0342    0.1805 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        3    8.4855    0.0223    0.0367    0.2171 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   11.9748    0.0161    0.0243    0.2414 ^ max_length13281/Y (BUFx16f_ASAP7_75t_SL)
        3   15.4780    0.0271    0.0413    0.2827 ^ clkbuf_leaf_54_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3186    0.0249    0.0401    0.3228 ^ u_axi_front.g_hold[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.6528    0.0230    0.0403    0.3631 ^ clkbuf_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
        2    9.4449    0.0292    0.0482    0.4113 ^ clkbuf_1_1_0_u_axi_front.g_hold[1].hold_gclk/Y (BUFx8_ASAP7_75t_R)
        9   35.8121    0.0606    0.0569    0.4682 ^ clkbuf_2_3__f_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
       10    9.6013    0.0251    0.0729    0.5410 ^ clkbuf_leaf_7_u_axi_front.g_hold[1].hold_gclk/Y (BUFx12_ASAP7_75t_R)
                       0.0251    0.0007    0.5417 ^ u_axi_front.g_hold[1].data[196]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5497   clock uncertainty
                                 0.0000    0.5497   clock reconvergence pessimism
                                 0.0059    0.5556   library hold time
                                           0.5556   data required time
   -------------------------------------------------------------------------------------
                                           0.5556   data required time
                                          -0.5565   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0009   slack (MET)

