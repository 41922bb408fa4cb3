Worst paths of the sign-off run on eco1-7, one per mode and check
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
        2   21.9356    0.0998    0.0630    0.0630 ^ clk (in)
        2    6.2594    0.0220    0.0516    0.1146 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5086    0.0176    0.0347    0.1493 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.2062    0.0206    0.0331    0.1824 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   24.3292    0.0469    0.0472    0.2297 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    3.1540    0.0139    0.0370    0.2667 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4953    0.0108    0.0253    0.2919 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3594    0.0107    0.0236    0.3155 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3644    0.0107    0.0235    0.3390 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3972    0.0107    0.0235    0.3625 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4765    0.0108    0.0235    0.3861 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.2158    0.0273    0.0312    0.4173 ^ clkbuf_leaf_35_clk/Y (BUFx12_ASAP7_75t_L)
        2    4.6707    0.0141    0.0323    0.4496 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.4373    0.1029    0.0697    0.5193 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                       0.0775    0.0038    0.5231 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/clk (fakeram_256x64)
        4    5.5085    0.0092    0.2398    0.7629 v u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/rd_out[7] (fakeram_256x64)
        1    0.6101    0.0118    0.0307    0.7936 v _066815_/Y (AND2x2_ASAP7_75t_R)
        2   10.6963    0.0534    0.0394    0.8329 v _066816_/Y (AO21x2_ASAP7_75t_SL)
        1    0.7549    0.0150    0.0435    0.8764 v _094552_/Y (AO22x2_ASAP7_75t_SL)
        4    3.3972    0.0251    0.0380    0.9145 v _094555_/Y (OR3x2_ASAP7_75t_SL)
        1    0.4692    0.0219    0.0612    0.9757 v _094568_/Y (OR4x1_ASAP7_75t_R)
        2   10.9312    0.0584    0.0599    1.0356 v _094569_/Y (OA211x2_ASAP7_75t_SL)
        1    1.2707    0.0225    0.0390    1.0746 v _094570_/Y (AO21x1_ASAP7_75t_SL)
        1    2.3952    0.0152    0.0227    1.0972 v _094573_/Y (AO31x2_ASAP7_75t_SL)
        1    2.0709    0.0223    0.0298    1.1271 v _094574_/Y (MAJx2_ASAP7_75t_SL)
        1    1.6965    0.0205    0.0297    1.1567 v _094575_/Y (MAJx2_ASAP7_75t_SL)
        1    2.3593    0.0229    0.0308    1.1875 v _094576_/Y (MAJx2_ASAP7_75t_SL)
        1    2.4309    0.0174    0.0300    1.2175 v _094582_/Y (OA21x2_ASAP7_75t_SL)
        1    4.7658    0.0321    0.0338    1.2513 v _094583_/Y (AO21x2_ASAP7_75t_SL)
        1    1.1530    0.0200    0.0310    1.2823 v _094584_/Y (MAJx2_ASAP7_75t_SL)
        1    3.2487    0.0268    0.0326    1.3149 v _094585_/Y (MAJx2_ASAP7_75t_SL)
        2    2.5061    0.0241    0.0333    1.3482 v _094586_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9222    0.0415    0.0175    1.3657 ^ _094660_/Y (NOR2x1_ASAP7_75t_SL)
        4    4.1997    0.0270    0.0168    1.3825 v _094846_/Y (INVx2_ASAP7_75t_SL)
        1    0.6974    0.0100    0.0272    1.4097 v rebuffer23052/Y (BUFx2_ASAP7_75t_L)
        1    1.3110    0.0273    0.0642    1.4739 v _098248_/Y (OA33x2_ASAP7_75t_R)
        1    8.1987    0.0972    0.0424    1.5163 ^ _098249_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0979    0.0049    1.5212 ^ u_queue_state.eligible[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5212   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   21.3506    0.0975    0.0263    1.2023 ^ clk (in)
        1    1.8413    0.0158    0.0390    1.2413 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9002    0.0112    0.0232    1.2645 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9163    0.0112    0.0220    1.2864 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9088    0.0112    0.0220    1.3085 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9240    0.0112    0.0220    1.3305 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8453    0.0112    0.0219    1.3524 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9063    0.0112    0.0220    1.3744 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8668    0.0112    0.0220    1.3964 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8530    0.0112    0.0219    1.4183 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8998    0.0112    0.0220    1.4402 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3912    0.0107    0.0217    1.4619 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.3461    0.0189    0.0245    1.4864 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.6517    0.0282    0.0339    1.5204 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       16   24.8341    0.0496    0.0466    1.5669 ^ clkbuf_3_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12    6.0399    0.0170    0.0433    1.6102 ^ clkbuf_leaf_37_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0171    0.0005    1.6107 ^ u_queue_state.eligible[42]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5757   clock uncertainty
                                 0.0000    1.5757   clock reconvergence pessimism
                                -0.0372    1.5385   library setup time
                                           1.5385   data required time
   -------------------------------------------------------------------------------------
                                           1.5385   data required time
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
        2   21.8254    0.0402    0.0377    0.0377 ^ clk (in)
        2    6.1626    0.0124    0.0253    0.0630 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0819 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0993 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1226 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1431 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1547 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1695 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1855 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2116 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9983    0.0099    0.0251    0.2367 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2699 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2709 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7439    0.0629    0.0477    0.3187 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3290 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3290   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3956    0.0404    0.0427    0.0427 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0709 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0924 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1121 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1391 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1626 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1766 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1935 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2114 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2412 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2792    0.0102    0.0287    0.2699 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0290    0.0148    0.0724    0.3423 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3440 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3520   clock uncertainty
                                -0.0331    0.3189   clock reconvergence pessimism
                                 0.0019    0.3208   library hold time
                                           0.3208   data required time
   -------------------------------------------------------------------------------------
                                           0.3208   data required time
                                          -0.3290   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

func SS hold: worst 26.6 ps
---------------------------

.. code-block:: text

   Startpoint: u_apb_regs.c_write$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_apb_regs.desc_rd$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.3506    0.0975    0.0555    0.0555 ^ clk (in)
        2    5.7677    0.0213    0.0460    0.1016 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.9523    0.0124    0.0272    0.1288 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.2116    0.0170    0.0259    0.1547 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.9168    0.0113    0.0245    0.1791 ^ delaybuf_81_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.0042    0.0113    0.0221    0.2012 ^ delaybuf_82_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7021    0.0110    0.0219    0.2231 ^ delaybuf_83_clk/Y (BUFx12_ASAP7_75t_L)
        2    9.0529    0.0241    0.0271    0.2503 ^ clkbuf_2_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        6   30.6462    0.0589    0.0421    0.2924 ^ clkbuf_3_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        5   10.0223    0.0237    0.0682    0.3606 ^ clkbuf_leaf_9_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0244    0.0202    0.0262    0.3868 ^ u_apb_regs.u_capture_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    5.1063    0.0144    0.0260    0.4128 ^ clkbuf_0_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
       11    6.8602    0.0164    0.0257    0.4385 ^ clkbuf_2_0__f_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0168    0.0013    0.4398 ^ u_apb_regs.c_write$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.6620    0.0517    0.0715    0.5113 v u_apb_regs.c_write$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6473    0.0097    0.0199    0.5312 v _096630_/Y (AND4x1_ASAP7_75t_SL)
                       0.0097    0.0001    0.5313 v u_apb_regs.desc_rd$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.5313   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9356    0.0998    0.0299    0.0299 ^ clk (in)
        1    2.1338    0.0161    0.0436    0.0734 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1927    0.0115    0.0260    0.0995 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2088    0.0115    0.0246    0.1241 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2013    0.0115    0.0247    0.1488 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2165    0.0115    0.0247    0.1735 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1378    0.0115    0.0246    0.1981 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1988    0.0115    0.0246    0.2227 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1593    0.0115    0.0246    0.2473 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1455    0.0115    0.0245    0.2719 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1923    0.0115    0.0247    0.2966 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6837    0.0110    0.0243    0.3209 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7444    0.0195    0.0274    0.3483 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   12.4484    0.0297    0.0383    0.3866 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       13   28.8247    0.0549    0.0568    0.4434 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       11    7.8913    0.0189    0.0476    0.4910 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0190    0.0006    0.4915 ^ u_apb_regs.desc_rd$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4995   clock uncertainty
                                 0.0000    0.4995   clock reconvergence pessimism
                                 0.0051    0.5046   library hold time
                                           0.5046   data required time
   -------------------------------------------------------------------------------------
                                           0.5046   data required time
                                          -0.5313   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0266   slack (MET)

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
        2   21.9356    0.0998    0.0630    0.0630 ^ clk (in)
        2    6.2594    0.0220    0.0516    0.1146 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.5086    0.0176    0.0347    0.1493 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.2062    0.0206    0.0331    0.1824 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   24.3292    0.0469    0.0472    0.2297 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    3.1540    0.0139    0.0370    0.2667 ^ delaybuf_17_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4953    0.0108    0.0253    0.2919 ^ delaybuf_18_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3594    0.0107    0.0236    0.3155 ^ delaybuf_19_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3644    0.0107    0.0235    0.3390 ^ delaybuf_20_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3972    0.0107    0.0235    0.3625 ^ delaybuf_21_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4765    0.0108    0.0235    0.3861 ^ delaybuf_22_clk/Y (BUFx12_ASAP7_75t_L)
        4   16.2158    0.0273    0.0312    0.4173 ^ clkbuf_leaf_35_clk/Y (BUFx12_ASAP7_75t_L)
        2    4.6707    0.0141    0.0323    0.4496 ^ delaybuf_16_clk/Y (BUFx12_ASAP7_75t_L)
        1   25.4373    0.1029    0.0697    0.5193 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
                       0.0775    0.0038    0.5231 ^ u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/clk (fakeram_256x64)
        4    5.5085    0.0092    0.2398    0.7629 v u_packet_store.g_bank[1].g_slice[0].u_collar.g_one_port.g_store.u_ram.u_macro/rd_out[7] (fakeram_256x64)
        1    0.6101    0.0118    0.0307    0.7936 v _066815_/Y (AND2x2_ASAP7_75t_R)
        2   10.6963    0.0534    0.0394    0.8329 v _066816_/Y (AO21x2_ASAP7_75t_SL)
        1    0.7549    0.0150    0.0435    0.8764 v _094552_/Y (AO22x2_ASAP7_75t_SL)
        4    3.3972    0.0251    0.0380    0.9145 v _094555_/Y (OR3x2_ASAP7_75t_SL)
        1    0.4692    0.0219    0.0612    0.9757 v _094568_/Y (OR4x1_ASAP7_75t_R)
        2   10.9312    0.0584    0.0599    1.0356 v _094569_/Y (OA211x2_ASAP7_75t_SL)
        1    1.2707    0.0225    0.0390    1.0746 v _094570_/Y (AO21x1_ASAP7_75t_SL)
        1    2.3952    0.0152    0.0227    1.0972 v _094573_/Y (AO31x2_ASAP7_75t_SL)
        1    2.0709    0.0223    0.0298    1.1271 v _094574_/Y (MAJx2_ASAP7_75t_SL)
        1    1.6965    0.0205    0.0297    1.1567 v _094575_/Y (MAJx2_ASAP7_75t_SL)
        1    2.3593    0.0229    0.0308    1.1875 v _094576_/Y (MAJx2_ASAP7_75t_SL)
        1    2.4309    0.0174    0.0300    1.2175 v _094582_/Y (OA21x2_ASAP7_75t_SL)
        1    4.7658    0.0321    0.0338    1.2513 v _094583_/Y (AO21x2_ASAP7_75t_SL)
        1    1.1530    0.0200    0.0310    1.2823 v _094584_/Y (MAJx2_ASAP7_75t_SL)
        1    3.2487    0.0268    0.0326    1.3149 v _094585_/Y (MAJx2_ASAP7_75t_SL)
        2    2.5061    0.0241    0.0333    1.3482 v _094586_/Y (MAJx2_ASAP7_75t_SL)
        2    1.9222    0.0415    0.0175    1.3657 ^ _094660_/Y (NOR2x1_ASAP7_75t_SL)
        4    4.1997    0.0270    0.0168    1.3825 v _094846_/Y (INVx2_ASAP7_75t_SL)
        1    0.6974    0.0100    0.0272    1.4097 v rebuffer23052/Y (BUFx2_ASAP7_75t_L)
        1    1.3110    0.0273    0.0642    1.4739 v _098248_/Y (OA33x2_ASAP7_75t_R)
        1    8.1987    0.0972    0.0424    1.5163 ^ _098249_/Y (AOI21x1_ASAP7_75t_SL)
                       0.0979    0.0049    1.5212 ^ u_queue_state.eligible[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5212   data arrival time
   
                                 1.1760    1.1760   clock clk (rise edge)
                                 0.0000    1.1760   clock source latency
        2   21.3506    0.0975    0.0263    1.2023 ^ clk (in)
        1    1.8413    0.0158    0.0390    1.2413 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9002    0.0112    0.0232    1.2645 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9163    0.0112    0.0220    1.2864 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9088    0.0112    0.0220    1.3085 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9240    0.0112    0.0220    1.3305 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8453    0.0112    0.0219    1.3524 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.9063    0.0112    0.0220    1.3744 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8668    0.0112    0.0220    1.3964 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8530    0.0112    0.0219    1.4183 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.8998    0.0112    0.0220    1.4402 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3912    0.0107    0.0217    1.4619 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.3461    0.0189    0.0245    1.4864 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   11.6517    0.0282    0.0339    1.5204 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       16   24.8341    0.0496    0.0466    1.5669 ^ clkbuf_3_1_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       12    6.0399    0.0170    0.0433    1.6102 ^ clkbuf_leaf_37_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0171    0.0005    1.6107 ^ u_queue_state.eligible[42]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5757   clock uncertainty
                                 0.0000    1.5757   clock reconvergence pessimism
                                -0.0372    1.5385   library setup time
                                           1.5385   data required time
   -------------------------------------------------------------------------------------
                                           1.5385   data required time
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
        2   21.8254    0.0402    0.0377    0.0377 ^ clk (in)
        2    6.1626    0.0124    0.0253    0.0630 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0819 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0993 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1226 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1431 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1547 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1695 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1855 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2116 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9983    0.0099    0.0251    0.2367 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2699 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2709 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7439    0.0629    0.0477    0.3187 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3290 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3290   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3956    0.0404    0.0427    0.0427 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0709 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0924 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1121 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1391 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1626 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1766 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1935 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2114 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2412 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2792    0.0102    0.0287    0.2699 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0290    0.0148    0.0724    0.3423 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3440 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3520   clock uncertainty
                                -0.0331    0.3189   clock reconvergence pessimism
                                 0.0019    0.3208   library hold time
                                           0.3208   data required time
   -------------------------------------------------------------------------------------
                                           0.3208   data required time
                                          -0.3290   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

bist SS hold: worst 29.2 ps
---------------------------

.. code-block:: text

   Startpoint: axi_awaddr[5] (input port clocked by clk)
   Endpoint: u_axi_front.aw_q[0][0]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.3506    0.0975    0.0555    0.0555 ^ clk (in)
        2    5.7677    0.0213    0.0460    0.1016 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.0169    0.0168    0.0306    0.1321 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    6.7145    0.0197    0.0292    0.1613 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.4733    0.0108    0.0249    0.1862 ^ delaybuf_28_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4251    0.0108    0.0214    0.2076 ^ delaybuf_29_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2597    0.0106    0.0213    0.2290 ^ delaybuf_30_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4452    0.0108    0.0213    0.2503 ^ delaybuf_31_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.4306    0.0108    0.0214    0.2718 ^ delaybuf_32_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.1189    0.0105    0.0212    0.2930 ^ delaybuf_33_clk/Y (BUFx12_ASAP7_75t_L)
       10   15.1365    0.0346    0.0292    0.3222 ^ clkbuf_3_6_0_clk/Y (BUFx8_ASAP7_75t_L)
        4    6.5183    0.0166    0.0398    0.3621 ^ clkbuf_leaf_38_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0215    0.0199    0.0238    0.3858 ^ u_queue_state.g_queue[27].u_count_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    7.2156    0.0169    0.0269    0.4128 ^ clkbuf_0_u_queue_state.g_queue[27].count_gclk/Y (BUFx12_ASAP7_75t_L)
       13   14.4518    0.0252    0.0308    0.4435 ^ clkbuf_1_1__f_u_queue_state.g_queue[27].count_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0258    0.0020    0.4455 ^ u_queue_state.g_queue[27].head_count[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0000    0.4455 v input external delay
        1    0.9013    0.0156    0.0017    0.4473 v axi_awaddr[5] (in)
        3    8.5394    0.0241    0.0211    0.4683 v input146/Y (BUFx4f_ASAP7_75t_SL)
        4   15.5580    0.0180    0.0338    0.5022 v place15281/Y (BUFx24_ASAP7_75t_SL)
        1    0.4904    0.0087    0.0541    0.5562 v _091841_/Y (OA21x2_ASAP7_75t_R)
                       0.0087    0.0000    0.5563 v u_axi_front.aw_q[0][0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           0.5563   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9356    0.0998    0.0630    0.0630 ^ clk (in)
        2    6.2594    0.0220    0.0516    0.1146 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    3.1515    0.0126    0.0306    0.1452 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.7033    0.0179    0.0292    0.1744 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    6.9350    0.0201    0.0334    0.2078 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2   10.9475    0.0275    0.0367    0.2445 ^ clkbuf_3_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.6314    0.0114    0.0298    0.2744 ^ delaybuf_61_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5281    0.0109    0.0239    0.2983 ^ delaybuf_62_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.0084    0.0142    0.0258    0.3241 ^ delaybuf_63_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1129    0.0114    0.0254    0.3495 ^ delaybuf_59_clk/Y (BUFx12_ASAP7_75t_L)
        5   13.6300    0.0240    0.0308    0.3803 ^ delaybuf_60_clk/Y (BUFx12_ASAP7_75t_L)
        2    3.9809    0.0134    0.0329    0.4132 ^ clkbuf_leaf_60_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.3227    0.0242    0.0272    0.4404 ^ u_axi_front.u_aw_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        8   12.7833    0.0234    0.0339    0.4744 ^ clkbuf_0_u_axi_front.aw_gclk/Y (BUFx12_ASAP7_75t_L)
       11    9.2725    0.0234    0.0372    0.5115 ^ clkbuf_3_6_0_u_axi_front.aw_gclk/Y (BUFx8_ASAP7_75t_L)
                       0.0237    0.0014    0.5129 ^ u_axi_front.aw_q[0][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.5209   clock uncertainty
                                 0.0000    0.5209   clock reconvergence pessimism
                                 0.0061    0.5271   library hold time
                                           0.5271   data required time
   -------------------------------------------------------------------------------------
                                           0.5271   data required time
                                          -0.5563   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0292   slack (MET)

shift SS setup: worst 290.9 ps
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
        1    1.3241    0.0172    0.0335    0.0630 v _066544_/Y (AND2x2_ASAP7_75t_R)
        1    1.9166    0.0405    0.0278    0.0908 ^ _066545_/Y (AOI21x1_ASAP7_75t_R)
        7   12.7912    0.0610    0.0414    0.1322 ^ place14893/Y (BUFx3_ASAP7_75t_L)
        2   23.2897    0.1070    0.0765    0.2087 ^ place14892/Y (BUFx3_ASAP7_75t_L)
        1    0.6498    0.0256    0.0451    0.2538 v _066546_/Y (INVx2_ASAP7_75t_R)
        3   27.9891    0.0620    0.0492    0.3029 v place13378/Y (BUFx5_ASAP7_75t_L)
        5   15.7761    0.0704    0.0812    0.3842 v _066547_/Y (AND2x2_ASAP7_75t_SL)
        2    3.0038    0.0536    0.0481    0.4323 ^ _066548_/Y (INVx1_ASAP7_75t_L)
        6   11.3876    0.0313    0.0334    0.4657 ^ place12465/Y (BUFx6f_ASAP7_75t_L)
       20   25.8940    0.1689    0.0946    0.5603 ^ place12464/Y (BUFx2_ASAP7_75t_L)
        5   10.3466    0.1493    0.1340    0.6943 v _096068_/Y (NOR2x1_ASAP7_75t_R)
        1    0.4966    0.0170    0.0692    0.7635 v _098571_/Y (AND2x2_ASAP7_75t_R)
        1    0.7710    0.0214    0.0481    0.8116 v _098572_/Y (AO32x1_ASAP7_75t_R)
        1    7.9581    0.0439    0.0483    0.8599 v _098573_/Y (AO21x2_ASAP7_75t_L)
                       0.0447    0.0035    0.8634 v u_queue_state.eligible[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.8634   data arrival time
   
                                 1.1760    1.1760   max_delay
                                -0.0217    1.1543   library setup time
                                           1.1543   data required time
   -------------------------------------------------------------------------------------
                                           1.1543   data required time
                                          -0.8634   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2909   slack (MET)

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
        2   21.8254    0.0402    0.0377    0.0377 ^ clk (in)
        2    6.1626    0.0124    0.0253    0.0630 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.4118    0.0093    0.0189    0.0819 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.1095    0.0108    0.0174    0.0993 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   23.5042    0.0233    0.0233    0.1226 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    3.5242    0.0077    0.0204    0.1431 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.2448    0.0100    0.0116    0.1547 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.0368    0.0095    0.0149    0.1695 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.5466    0.0133    0.0160    0.1855 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   28.2239    0.0275    0.0261    0.2116 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   28.9983    0.0099    0.0251    0.2367 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       13    8.3481    0.0112    0.0331    0.2699 ^ clkbuf_leaf_3_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0117    0.0011    0.2709 ^ u_dispatch.hold_entry[581]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2   10.7439    0.0629    0.0477    0.3187 v u_dispatch.hold_entry[581]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0698    0.0103    0.3290 v u_dispatch.hold_entry[523]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3290   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   22.3956    0.0404    0.0427    0.0427 ^ clk (in)
        2    6.6423    0.0127    0.0282    0.0709 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.8915    0.0097    0.0215    0.0924 ^ clkbuf_1_1_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    7.5892    0.0113    0.0197    0.1121 ^ clkbuf_2_3_0_clk/Y (BUFx8_ASAP7_75t_L)
        4   26.4268    0.0257    0.0270    0.1391 ^ clkbuf_3_7_0_clk/Y (BUFx8_ASAP7_75t_L)
        2    4.5151    0.0083    0.0236    0.1626 ^ clkbuf_leaf_47_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.5299    0.0117    0.0139    0.1766 ^ u_dispatch.u_hold_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        2    8.4260    0.0098    0.0170    0.1935 ^ clkbuf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
        2    9.9358    0.0137    0.0178    0.2114 ^ clkbuf_1_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        4   30.3687    0.0292    0.0298    0.2412 ^ clkbuf_2_0_0_u_dispatch.hold_gclk/Y (BUFx8_ASAP7_75t_L)
        8   31.2792    0.0102    0.0287    0.2699 ^ wire15424/Y (BUFx16f_ASAP7_75t_SL)
       12   10.0290    0.0148    0.0724    0.3423 ^ clkbuf_leaf_0_u_dispatch.hold_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0155    0.0017    0.3440 ^ u_dispatch.hold_entry[523]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.3520   clock uncertainty
                                -0.0331    0.3189   clock reconvergence pessimism
                                 0.0019    0.3208   library hold time
                                           0.3208   data required time
   -------------------------------------------------------------------------------------
                                           0.3208   data required time
                                          -0.3290   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0082   slack (MET)

shift SS hold: worst 26.6 ps
----------------------------

.. code-block:: text

   Startpoint: u_apb_regs.c_write$_SDFF_PP0_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_apb_regs.desc_rd$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.3506    0.0975    0.0555    0.0555 ^ clk (in)
        2    5.7677    0.0213    0.0460    0.1016 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.9523    0.0124    0.0272    0.1288 ^ delaybuf_84_clk/Y (BUFx12_ASAP7_75t_L)
        2    5.2116    0.0170    0.0259    0.1547 ^ clkbuf_1_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        1    1.9168    0.0113    0.0245    0.1791 ^ delaybuf_81_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.0042    0.0113    0.0221    0.2012 ^ delaybuf_82_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.7021    0.0110    0.0219    0.2231 ^ delaybuf_83_clk/Y (BUFx12_ASAP7_75t_L)
        2    9.0529    0.0241    0.0271    0.2503 ^ clkbuf_2_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        6   30.6462    0.0589    0.0421    0.2924 ^ clkbuf_3_0_0_clk/Y (BUFx8_ASAP7_75t_L)
        5   10.0223    0.0237    0.0682    0.3606 ^ clkbuf_leaf_9_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.0244    0.0202    0.0262    0.3868 ^ u_apb_regs.u_capture_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4    5.1063    0.0144    0.0260    0.4128 ^ clkbuf_0_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
       11    6.8602    0.0164    0.0257    0.4385 ^ clkbuf_2_0__f_u_apb_regs.c_gclk/Y (BUFx12_ASAP7_75t_L)
                       0.0168    0.0013    0.4398 ^ u_apb_regs.c_write$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        4    3.6620    0.0517    0.0715    0.5113 v u_apb_regs.c_write$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    0.6473    0.0097    0.0199    0.5312 v _096630_/Y (AND4x1_ASAP7_75t_SL)
                       0.0097    0.0001    0.5313 v u_apb_regs.desc_rd$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           0.5313   data arrival time
   
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   21.9356    0.0998    0.0299    0.0299 ^ clk (in)
        1    2.1338    0.0161    0.0436    0.0734 ^ delaybuf_85_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1927    0.0115    0.0260    0.0995 ^ delaybuf_86_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2088    0.0115    0.0246    0.1241 ^ delaybuf_87_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2013    0.0115    0.0247    0.1488 ^ delaybuf_88_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.2165    0.0115    0.0247    0.1735 ^ delaybuf_89_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1378    0.0115    0.0246    0.1981 ^ delaybuf_90_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1988    0.0115    0.0246    0.2227 ^ delaybuf_91_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1593    0.0115    0.0246    0.2473 ^ delaybuf_92_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1455    0.0115    0.0245    0.2719 ^ delaybuf_93_clk/Y (BUFx12_ASAP7_75t_L)
        1    2.1923    0.0115    0.0247    0.2966 ^ delaybuf_94_clk/Y (BUFx12_ASAP7_75t_L)
        1    1.6837    0.0110    0.0243    0.3209 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_L)
        2    8.7444    0.0195    0.0274    0.3483 ^ clkbuf_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
        4   12.4484    0.0297    0.0383    0.3866 ^ clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       13   28.8247    0.0549    0.0568    0.4434 ^ clkbuf_3_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
       11    7.8913    0.0189    0.0476    0.4910 ^ clkbuf_leaf_15_clk_regs/Y (BUFx12_ASAP7_75t_L)
                       0.0190    0.0006    0.4915 ^ u_apb_regs.desc_rd$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.4995   clock uncertainty
                                 0.0000    0.4995   clock reconvergence pessimism
                                 0.0051    0.5046   library hold time
                                           0.5046   data required time
   -------------------------------------------------------------------------------------
                                           0.5046   data required time
                                          -0.5313   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0266   slack (MET)

