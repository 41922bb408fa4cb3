Worst paths of the sign-off run on eco2-3, one per mode and check
=================================================================

Written by ``flow/path_excerpts.py`` from the sign-off run's timing reports (timing/MODE/CORNER/setup.rpt
and hold.rpt): each worst path whole, clock and data, cell by cell. Times are in ns, capacitance in fF.
Setup is read at SS, hold at FF and SS, with extracted parasitics.

func SS setup: worst 17.3 ps
----------------------------

.. code-block:: text

   Startpoint: u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue_state.eligible[42]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9080    0.0997    0.0629    0.0629 ^ clk (in)
        2    6.2594    0.0220    0.0516    0.1145 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5086    0.0176    0.0347    0.1492 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.2062    0.0206    0.0331    0.1824 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   24.3292    0.0469    0.0472    0.2296 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    3.1540    0.0139    0.0370    0.2666 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4953    0.0108    0.0253    0.2919 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3594    0.0107    0.0236    0.3155 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3644    0.0107    0.0235    0.3389 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3972    0.0107    0.0235    0.3624 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4765    0.0108    0.0235    0.3860 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.2158    0.0273    0.0312    0.4172 ^ clkbuf_leaf_35_clk/Y (BUFx12_ASAP7_75t_L)
        2    4.6707    0.0141    0.0323    0.4496 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.4373    0.1029    0.0697    0.5192 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                       0.0775    0.0038    0.5230 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/clk (fakeram_256x64)
        4    5.5085    0.0092    0.2398    0.7628 v u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/rd_out[7] (fakeram_256x64)
        1    0.6101    0.0118    0.0307    0.7935 v _066815_/Y (AND2x2_ASAP7_75t_R)
        2   10.6963    0.0534    0.0394    0.8329 v _066816_/Y (AO21x2_ASAP7_75t_SL)
        1    0.7549    0.0150    0.0435    0.8764 v _094552_/Y (AO22x2_ASAP7_75t_SL)
        4    3.3972    0.0251    0.0380    0.9144 v _094555_/Y (OR3x2_ASAP7_75t_SL)
        1    0.4692    0.0219    0.0612    0.9756 v _094568_/Y (OR4x1_ASAP7_75t_R)
        2   10.9312    0.0584    0.0599    1.0355 v _094569_/Y (OA211x2_ASAP7_75t_SL)
        1    1.2707    0.0225    0.0390    1.0745 v _094570_/Y (AO21x1_ASAP7_75t_SL)
        1    2.3952    0.0152    0.0227    1.0972 v _094573_/Y (AO31x2_ASAP7_75t_SL)
        1    2.0709    0.0223    0.0298    1.1270 v _094574_/Y (MAJx2_ASAP7_75t_SL)
        1    1.6965    0.0205    0.0297    1.1566 v _094575_/Y (MAJx2_ASAP7_75t_SL)
        1    2.3593    0.0229    0.0308    1.1874 v _094576_/Y (MAJx2_ASAP7_75t_SL)
        1    2.4309    0.0174    0.0300    1.2174 v _094582_/Y (OA21x2_ASAP7_75t_SL)
        1    4.7658    0.0321    0.0338    1.2512 v _094583_/Y (AO21x2_ASAP7_75t_SL)
        1    1.1530    0.0200    0.0310    1.2822 v _094584_/Y (MAJx2_ASAP7_75t_SL)
        1    3.2487    0.0268    0.0326    1.3148 v _094585_/Y (MAJx2_ASAP7_75t_SL)
        2    2.5061    0.0241    0.0333    1.3481 v _094586_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9222    0.0415    0.0175    1.3656 ^ _094660_/Y (NOR2x1_ASAP7_75t_SL)
        4    4.1997    0.0270    0.0168    1.3824 v _094846_/Y (INVx2_ASAP7_75t_SL)
        1    0.6974    0.0100    0.0272    1.4096 v rebuffer23052/Y (BUFx2_ASAP7_75t_L)
        1    1.3110    0.0273    0.0642    1.4738 v _098248_/Y (OA33x2_ASAP7_75t_R)
        1    8.1986    0.0972    0.0424    1.5162 ^ _098249_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0979    0.0049    1.5212 ^ u_queue_state.eligible[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5212   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   21.3230    0.0974    0.0262    1.2022 ^ clk (in)
        1    1.8341    0.0157    0.0390    1.2412 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8996    0.0112    0.0232    1.2644 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9163    0.0112    0.0220    1.2864 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9088    0.0112    0.0220    1.3084 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9240    0.0112    0.0220    1.3304 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8453    0.0112    0.0219    1.3523 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9063    0.0112    0.0220    1.3743 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8668    0.0112    0.0220    1.3963 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8530    0.0112    0.0219    1.4182 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8998    0.0112    0.0220    1.4402 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3912    0.0107    0.0217    1.4618 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.3461    0.0189    0.0245    1.4863 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.6429    0.0282    0.0339    1.5203 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       16   24.8285    0.0496    0.0465    1.5668 ^ clkbuf_3_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12    6.0399    0.0170    0.0433    1.6101 ^ clkbuf_leaf_37_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0171    0.0005    1.6106 ^ u_queue_state.eligible[42]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5756   clock uncertainty
                                 0.0000    1.5756   clock reconvergence pessimism
                                -0.0372    1.5384   library setup time
                                           1.5384   data required time
   -------------------------------------------------------------------------------------
                                           1.5384   data required time
                                          -1.5212   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0173   slack (MET)

func FF hold: worst 8.2 ps
--------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[581]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[523]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.7978    0.0402    0.0377    0.0377 ^ clk (in)
        2    6.1626    0.0124    0.0253    0.0630 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0819 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0993 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1226 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1431 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1546 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1695 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1855 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2116 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9920    0.0099    0.0251    0.2367 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2698 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2709 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7439    0.0629    0.0477    0.3186 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3289 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3289   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3681    0.0404    0.0427    0.0427 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0709 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0924 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1121 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1390 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1626 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1765 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1935 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2113 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2412 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2730    0.0102    0.0287    0.2698 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0290    0.0148    0.0724    0.3423 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3440 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3520   clock uncertainty
                                -0.0331    0.3188   clock reconvergence pessimism
                                 0.0019    0.3207   library hold time
                                           0.3207   data required time
   -------------------------------------------------------------------------------------
                                           0.3207   data required time
                                          -0.3289   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

func SS hold: worst 18.7 ps
---------------------------

.. code-block:: text

   Startpoint: u_mbist.fail[0]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mbist.done$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.3230    0.0974    0.0554    0.0554 ^ clk (in)
        2    5.7677    0.0213    0.0460    0.1015 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.0169    0.0168    0.0306    0.1321 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.8676    0.0112    0.0242    0.1562 ^ delaybuf_43_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9003    0.0112    0.0219    0.1782 ^ delaybuf_44_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8895    0.0112    0.0220    0.2001 ^ delaybuf_45_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5394    0.0109    0.0218    0.2219 ^ delaybuf_46_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.0303    0.0222    0.0264    0.2483 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        5   25.1202    0.0504    0.0376    0.2859 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5567    0.0172    0.0578    0.3438 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        3    9.2426    0.0193    0.0274    0.3712 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0182    0.0200    0.0254    0.3966 ^ u_mbist.u_result_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    5.4630    0.0148    0.0261    0.4228 ^ clkbuf_0_u_mbist.result_gclk/Y (BUFx12_ASAP7_75t_L)
        7    5.8313    0.0150    0.0257    0.4484 ^ clkbuf_2_0__f_u_mbist.result_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0151    0.0004    0.4488 ^ u_mbist.fail[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2403    0.0294    0.0563    0.5051 v u_mbist.fail[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5211    0.0107    0.0317    0.5368 v hold21000/Y (BUFx2_ASAP7_75t_R)
                       0.0107    0.0000    0.5369 v u_mbist.done$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.5369   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9080    0.0997    0.0298    0.0298 ^ clk (in)
        1    2.1266    0.0161    0.0436    0.0734 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1921    0.0115    0.0260    0.0994 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2088    0.0115    0.0246    0.1240 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2013    0.0115    0.0247    0.1487 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2165    0.0115    0.0247    0.1734 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1378    0.0115    0.0246    0.1980 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1988    0.0115    0.0246    0.2226 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1593    0.0115    0.0246    0.2473 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1455    0.0115    0.0245    0.2718 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1923    0.0115    0.0247    0.2965 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6837    0.0110    0.0243    0.3208 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7444    0.0195    0.0274    0.3482 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   12.4396    0.0297    0.0383    0.3865 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       13   28.1091    0.0537    0.0564    0.4429 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12   13.0992    0.0248    0.0491    0.4920 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0311    0.0069    0.4989 ^ u_mbist.done$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5069   clock uncertainty
                                 0.0000    0.5069   clock reconvergence pessimism
                                 0.0112    0.5181   library hold time
                                           0.5181   data required time
   -------------------------------------------------------------------------------------
                                           0.5181   data required time
                                          -0.5369   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0187   slack (MET)

bist SS setup: worst 17.3 ps
----------------------------

.. code-block:: text

   Startpoint: u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_queue_state.eligible[42]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9080    0.0997    0.0629    0.0629 ^ clk (in)
        2    6.2594    0.0220    0.0516    0.1145 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5086    0.0176    0.0347    0.1492 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.2062    0.0206    0.0331    0.1824 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   24.3292    0.0469    0.0472    0.2296 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    3.1540    0.0139    0.0370    0.2666 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4953    0.0108    0.0253    0.2919 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3594    0.0107    0.0236    0.3155 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3644    0.0107    0.0235    0.3389 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3972    0.0107    0.0235    0.3624 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4765    0.0108    0.0235    0.3860 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.2158    0.0273    0.0312    0.4172 ^ clkbuf_leaf_35_clk/Y (BUFx12_ASAP7_75t_L)
        2    4.6707    0.0141    0.0323    0.4496 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.4373    0.1029    0.0697    0.5192 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                       0.0775    0.0038    0.5230 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/clk (fakeram_256x64)
        4    5.5085    0.0092    0.2398    0.7628 v u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/rd_out[7] (fakeram_256x64)
        1    0.6101    0.0118    0.0307    0.7935 v _066815_/Y (AND2x2_ASAP7_75t_R)
        2   10.6963    0.0534    0.0394    0.8329 v _066816_/Y (AO21x2_ASAP7_75t_SL)
        1    0.7549    0.0150    0.0435    0.8764 v _094552_/Y (AO22x2_ASAP7_75t_SL)
        4    3.3972    0.0251    0.0380    0.9144 v _094555_/Y (OR3x2_ASAP7_75t_SL)
        1    0.4692    0.0219    0.0612    0.9756 v _094568_/Y (OR4x1_ASAP7_75t_R)
        2   10.9312    0.0584    0.0599    1.0355 v _094569_/Y (OA211x2_ASAP7_75t_SL)
        1    1.2707    0.0225    0.0390    1.0745 v _094570_/Y (AO21x1_ASAP7_75t_SL)
        1    2.3952    0.0152    0.0227    1.0972 v _094573_/Y (AO31x2_ASAP7_75t_SL)
        1    2.0709    0.0223    0.0298    1.1270 v _094574_/Y (MAJx2_ASAP7_75t_SL)
        1    1.6965    0.0205    0.0297    1.1566 v _094575_/Y (MAJx2_ASAP7_75t_SL)
        1    2.3593    0.0229    0.0308    1.1874 v _094576_/Y (MAJx2_ASAP7_75t_SL)
        1    2.4309    0.0174    0.0300    1.2174 v _094582_/Y (OA21x2_ASAP7_75t_SL)
        1    4.7658    0.0321    0.0338    1.2512 v _094583_/Y (AO21x2_ASAP7_75t_SL)
        1    1.1530    0.0200    0.0310    1.2822 v _094584_/Y (MAJx2_ASAP7_75t_SL)
        1    3.2487    0.0268    0.0326    1.3148 v _094585_/Y (MAJx2_ASAP7_75t_SL)
        2    2.5061    0.0241    0.0333    1.3481 v _094586_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9222    0.0415    0.0175    1.3656 ^ _094660_/Y (NOR2x1_ASAP7_75t_SL)
        4    4.1997    0.0270    0.0168    1.3824 v _094846_/Y (INVx2_ASAP7_75t_SL)
        1    0.6974    0.0100    0.0272    1.4096 v rebuffer23052/Y (BUFx2_ASAP7_75t_L)
        1    1.3110    0.0273    0.0642    1.4738 v _098248_/Y (OA33x2_ASAP7_75t_R)
        1    8.1986    0.0972    0.0424    1.5162 ^ _098249_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0979    0.0049    1.5212 ^ u_queue_state.eligible[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5212   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   21.3230    0.0974    0.0262    1.2022 ^ clk (in)
        1    1.8341    0.0157    0.0390    1.2412 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8996    0.0112    0.0232    1.2644 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9163    0.0112    0.0220    1.2864 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9088    0.0112    0.0220    1.3084 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9240    0.0112    0.0220    1.3304 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8453    0.0112    0.0219    1.3523 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9063    0.0112    0.0220    1.3743 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8668    0.0112    0.0220    1.3963 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8530    0.0112    0.0219    1.4182 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8998    0.0112    0.0220    1.4402 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3912    0.0107    0.0217    1.4618 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.3461    0.0189    0.0245    1.4863 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.6429    0.0282    0.0339    1.5203 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       16   24.8285    0.0496    0.0465    1.5668 ^ clkbuf_3_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12    6.0399    0.0170    0.0433    1.6101 ^ clkbuf_leaf_37_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0171    0.0005    1.6106 ^ u_queue_state.eligible[42]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5756   clock uncertainty
                                 0.0000    1.5756   clock reconvergence pessimism
                                -0.0372    1.5384   library setup time
                                           1.5384   data required time
   -------------------------------------------------------------------------------------
                                           1.5384   data required time
                                          -1.5212   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0173   slack (MET)

bist FF hold: worst 8.2 ps
--------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[581]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[523]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.7978    0.0402    0.0377    0.0377 ^ clk (in)
        2    6.1626    0.0124    0.0253    0.0630 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0819 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0993 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1226 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1431 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1546 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1695 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1855 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2116 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9920    0.0099    0.0251    0.2367 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2698 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2709 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7439    0.0629    0.0477    0.3186 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3289 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3289   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3681    0.0404    0.0427    0.0427 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0709 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0924 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1121 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1390 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1626 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1765 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1935 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2113 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2412 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2730    0.0102    0.0287    0.2698 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0290    0.0148    0.0724    0.3423 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3440 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3520   clock uncertainty
                                -0.0331    0.3188   clock reconvergence pessimism
                                 0.0019    0.3207   library hold time
                                           0.3207   data required time
   -------------------------------------------------------------------------------------
                                           0.3207   data required time
                                          -0.3289   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

bist SS hold: worst 18.7 ps
---------------------------

.. code-block:: text

   Startpoint: u_mbist.fail[0]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mbist.done$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.3230    0.0974    0.0554    0.0554 ^ clk (in)
        2    5.7677    0.0213    0.0460    0.1015 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.0169    0.0168    0.0306    0.1321 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.8676    0.0112    0.0242    0.1562 ^ delaybuf_43_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9003    0.0112    0.0219    0.1782 ^ delaybuf_44_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8895    0.0112    0.0220    0.2001 ^ delaybuf_45_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5394    0.0109    0.0218    0.2219 ^ delaybuf_46_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.0303    0.0222    0.0264    0.2483 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        5   25.1202    0.0504    0.0376    0.2859 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5567    0.0172    0.0578    0.3438 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        3    9.2426    0.0193    0.0274    0.3712 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0182    0.0200    0.0254    0.3966 ^ u_mbist.u_result_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    5.4630    0.0148    0.0261    0.4228 ^ clkbuf_0_u_mbist.result_gclk/Y (BUFx12_ASAP7_75t_L)
        7    5.8313    0.0150    0.0257    0.4484 ^ clkbuf_2_0__f_u_mbist.result_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0151    0.0004    0.4488 ^ u_mbist.fail[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2403    0.0294    0.0563    0.5051 v u_mbist.fail[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5211    0.0107    0.0317    0.5368 v hold21000/Y (BUFx2_ASAP7_75t_R)
                       0.0107    0.0000    0.5369 v u_mbist.done$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.5369   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9080    0.0997    0.0298    0.0298 ^ clk (in)
        1    2.1266    0.0161    0.0436    0.0734 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1921    0.0115    0.0260    0.0994 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2088    0.0115    0.0246    0.1240 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2013    0.0115    0.0247    0.1487 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2165    0.0115    0.0247    0.1734 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1378    0.0115    0.0246    0.1980 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1988    0.0115    0.0246    0.2226 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1593    0.0115    0.0246    0.2473 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1455    0.0115    0.0245    0.2718 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1923    0.0115    0.0247    0.2965 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6837    0.0110    0.0243    0.3208 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7444    0.0195    0.0274    0.3482 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   12.4396    0.0297    0.0383    0.3865 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       13   28.1091    0.0537    0.0564    0.4429 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12   13.0992    0.0248    0.0491    0.4920 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0311    0.0069    0.4989 ^ u_mbist.done$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5069   clock uncertainty
                                 0.0000    0.5069   clock reconvergence pessimism
                                 0.0112    0.5181   library hold time
                                           0.5181   data required time
   -------------------------------------------------------------------------------------
                                           0.5181   data required time
                                          -0.5369   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0187   slack (MET)

shift SS setup: worst 290.3 ps
------------------------------

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_queue_state.eligible[3]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
   Path Type: max
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000 v input external delay
        1    0.9231    0.0157    0.0020    0.0020 v rst_n (in)
        3    2.2220    0.0156    0.0274    0.0294 v input476/Y (BUFx2_ASAP7_75t_L)
        1    1.3241    0.0171    0.0335    0.0630 v _066544_/Y (AND2x2_ASAP7_75t_R)
        1    1.9318    0.0408    0.0279    0.0909 ^ _066545_/Y (AOI21x1_ASAP7_75t_R)
        7   12.8228    0.0612    0.0415    0.1323 ^ place14893/Y (BUFx3_ASAP7_75t_L)
        2   23.2898    0.1070    0.0766    0.2089 ^ place14892/Y (BUFx3_ASAP7_75t_L)
        1    0.6498    0.0256    0.0451    0.2540 v _066546_/Y (INVx2_ASAP7_75t_R)
        3   27.9814    0.0620    0.0492    0.3032 v place13378/Y (BUFx5_ASAP7_75t_L)
        5   15.7741    0.0718    0.0812    0.3844 v _066547_/Y (AND2x2_ASAP7_75t_SL)
        2    3.0038    0.0540    0.0485    0.4328 ^ _066548_/Y (INVx1_ASAP7_75t_L)
        6   11.3874    0.0314    0.0335    0.4663 ^ place12465/Y (BUFx6f_ASAP7_75t_L)
       20   25.8960    0.1689    0.0946    0.5609 ^ place12464/Y (BUFx2_ASAP7_75t_L)
        5   10.3466    0.1493    0.1340    0.6950 v _096068_/Y (NOR2x1_ASAP7_75t_R)
        1    0.4966    0.0170    0.0692    0.7641 v _098571_/Y (AND2x2_ASAP7_75t_R)
        1    0.7710    0.0214    0.0481    0.8122 v _098572_/Y (AO32x1_ASAP7_75t_R)
        1    7.9578    0.0439    0.0483    0.8605 v _098573_/Y (AO21x2_ASAP7_75t_L)
                       0.0447    0.0035    0.8640 v u_queue_state.eligible[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.8640   data arrival time
   
                                 1.1760    1.1760   max_delay
                                -0.0217    1.1543   library setup time
                                           1.1543   data required time
   -------------------------------------------------------------------------------------
                                           1.1543   data required time
                                          -0.8640   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2903   slack (MET)

shift FF hold: worst 8.2 ps
---------------------------

.. code-block:: text

   Startpoint: u_dispatch.hold_entry[581]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_dispatch.hold_entry[523]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.7978    0.0402    0.0377    0.0377 ^ clk (in)
        2    6.1626    0.0124    0.0253    0.0630 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0819 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0993 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1226 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1431 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1546 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1695 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1855 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2116 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9920    0.0099    0.0251    0.2367 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2698 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2709 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7439    0.0629    0.0477    0.3186 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3289 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3289   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3681    0.0404    0.0427    0.0427 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0709 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0924 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1121 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1390 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1626 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1765 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1935 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2113 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2412 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2730    0.0102    0.0287    0.2698 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0290    0.0148    0.0724    0.3423 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3440 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3520   clock uncertainty
                                -0.0331    0.3188   clock reconvergence pessimism
                                 0.0019    0.3207   library hold time
                                           0.3207   data required time
   -------------------------------------------------------------------------------------
                                           0.3207   data required time
                                          -0.3289   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

shift SS hold: worst 18.7 ps
----------------------------

.. code-block:: text

   Startpoint: u_mbist.fail[0]$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_mbist.done$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.3230    0.0974    0.0554    0.0554 ^ clk (in)
        2    5.7677    0.0213    0.0460    0.1015 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.0169    0.0168    0.0306    0.1321 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.8676    0.0112    0.0242    0.1562 ^ delaybuf_43_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9003    0.0112    0.0219    0.1782 ^ delaybuf_44_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8895    0.0112    0.0220    0.2001 ^ delaybuf_45_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5394    0.0109    0.0218    0.2219 ^ delaybuf_46_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.0303    0.0222    0.0264    0.2483 ^ clkbuf_2_2_0_clk/Y (BUFx8_ASAP7_75t_L)
        5   25.1202    0.0504    0.0376    0.2859 ^ clkbuf_3_4_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5567    0.0172    0.0578    0.3438 ^ clkbuf_leaf_24_clk/Y (BUFx12_ASAP7_75t_L)
        3    9.2426    0.0193    0.0274    0.3712 ^ delaybuf_36_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0182    0.0200    0.0254    0.3966 ^ u_mbist.u_result_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    5.4630    0.0148    0.0261    0.4228 ^ clkbuf_0_u_mbist.result_gclk/Y (BUFx12_ASAP7_75t_L)
        7    5.8313    0.0150    0.0257    0.4484 ^ clkbuf_2_0__f_u_mbist.result_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0151    0.0004    0.4488 ^ u_mbist.fail[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2403    0.0294    0.0563    0.5051 v u_mbist.fail[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5211    0.0107    0.0317    0.5368 v hold21000/Y (BUFx2_ASAP7_75t_R)
                       0.0107    0.0000    0.5369 v u_mbist.done$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.5369   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9080    0.0997    0.0298    0.0298 ^ clk (in)
        1    2.1266    0.0161    0.0436    0.0734 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1921    0.0115    0.0260    0.0994 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2088    0.0115    0.0246    0.1240 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2013    0.0115    0.0247    0.1487 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2165    0.0115    0.0247    0.1734 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1378    0.0115    0.0246    0.1980 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1988    0.0115    0.0246    0.2226 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1593    0.0115    0.0246    0.2473 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1455    0.0115    0.0245    0.2718 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1923    0.0115    0.0247    0.2965 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6837    0.0110    0.0243    0.3208 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7444    0.0195    0.0274    0.3482 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   12.4396    0.0297    0.0383    0.3865 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       13   28.1091    0.0537    0.0564    0.4429 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12   13.0992    0.0248    0.0491    0.4920 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0311    0.0069    0.4989 ^ u_mbist.done$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5069   clock uncertainty
                                 0.0000    0.5069   clock reconvergence pessimism
                                 0.0112    0.5181   library hold time
                                           0.5181   data required time
   -------------------------------------------------------------------------------------
                                           0.5181   data required time
                                          -0.5369   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0187   slack (MET)

