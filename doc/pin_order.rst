Bettong-FEC pin order
=====================

This list is generated from the final database by ``flow/pin_order.tcl``
and must not be edited by hand.

The die is 311.04 x 155.52 um.
Each position is the centre of the pin's shape in um, measured from the
die's south-west corner along the pin's edge. The north and south pins are
listed from west to east, and the west and east pins, which carry the
pass-through bus, from south to north. The supply pins are the M9 straps
and are not listed.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - From (um)
     - To (um)
   * - North
     - 493
     - M5
     - 4.524
     - 306.492
   * - South
     - 172
     - M5
     - 6.924
     - 304.140
   * - West
     - 259
     - M6
     - 49.616
     - 103.632
   * - East
     - 259
     - M6
     - 49.616
     - 103.632

North edge
----------

.. table:: North pins, west to east

   =====  =======================  =====  =======
   Order  Pin                      Layer  x (um)
   =====  =======================  =====  =======
   1      ``out0_bytes[0]``        M5       4.524
   2      ``out0_bytes[1]``        M5       5.244
   3      ``out0_bytes[2]``        M5       6.012
   4      ``out0_data[0]``         M5       6.732
   5      ``out0_data[1]``         M5       7.452
   6      ``out0_data[2]``         M5       8.220
   7      ``out0_data[3]``         M5       8.940
   8      ``out0_data[4]``         M5       9.660
   9      ``out0_data[5]``         M5      10.428
   10     ``out0_data[6]``         M5      11.148
   11     ``out0_data[7]``         M5      11.868
   12     ``out0_data[8]``         M5      12.636
   13     ``out0_data[9]``         M5      13.356
   14     ``out0_data[10]``        M5      14.076
   15     ``out0_data[11]``        M5      14.844
   16     ``out0_data[12]``        M5      15.564
   17     ``out0_data[13]``        M5      16.284
   18     ``out0_data[14]``        M5      17.004
   19     ``out0_data[15]``        M5      17.772
   20     ``out0_data[16]``        M5      18.492
   21     ``out0_data[17]``        M5      19.212
   22     ``out0_data[18]``        M5      19.980
   23     ``out0_data[19]``        M5      20.700
   24     ``out0_data[20]``        M5      21.420
   25     ``out0_data[21]``        M5      22.188
   26     ``out0_data[22]``        M5      22.908
   27     ``out0_data[23]``        M5      23.628
   28     ``out0_data[24]``        M5      24.396
   29     ``out0_data[25]``        M5      25.116
   30     ``out0_data[26]``        M5      25.836
   31     ``out0_data[27]``        M5      26.604
   32     ``out0_data[28]``        M5      27.324
   33     ``out0_data[29]``        M5      28.044
   34     ``out0_data[30]``        M5      28.812
   35     ``out0_data[31]``        M5      29.532
   36     ``out0_eob``             M5      30.252
   37     ``out0_eoc``             M5      30.972
   38     ``out0_sob``             M5      31.740
   39     ``out0_status[0]``       M5      32.460
   40     ``out0_status[1]``       M5      33.180
   41     ``out0_status[2]``       M5      33.948
   42     ``out0_valid``           M5      34.668
   43     ``hdr0_data[0]``         M5      35.388
   44     ``hdr0_data[1]``         M5      36.156
   45     ``hdr0_data[2]``         M5      36.876
   46     ``hdr0_data[3]``         M5      37.596
   47     ``hdr0_data[4]``         M5      38.364
   48     ``hdr0_data[5]``         M5      39.084
   49     ``hdr0_data[6]``         M5      39.804
   50     ``hdr0_data[7]``         M5      40.572
   51     ``hdr0_data[8]``         M5      41.292
   52     ``hdr0_data[9]``         M5      42.012
   53     ``hdr0_data[10]``        M5      42.780
   54     ``hdr0_data[11]``        M5      43.500
   55     ``hdr0_data[12]``        M5      44.220
   56     ``hdr0_data[13]``        M5      44.940
   57     ``hdr0_data[14]``        M5      45.708
   58     ``hdr0_data[15]``        M5      46.428
   59     ``hdr0_data[16]``        M5      47.148
   60     ``hdr0_data[17]``        M5      47.916
   61     ``hdr0_data[18]``        M5      48.636
   62     ``hdr0_data[19]``        M5      49.356
   63     ``hdr0_data[20]``        M5      50.124
   64     ``hdr0_data[21]``        M5      50.844
   65     ``hdr0_data[22]``        M5      51.564
   66     ``hdr0_data[23]``        M5      52.332
   67     ``hdr0_data[24]``        M5      53.052
   68     ``hdr0_data[25]``        M5      53.772
   69     ``hdr0_data[26]``        M5      54.540
   70     ``hdr0_data[27]``        M5      55.260
   71     ``hdr0_data[28]``        M5      55.980
   72     ``hdr0_data[29]``        M5      56.748
   73     ``hdr0_data[30]``        M5      57.468
   74     ``hdr0_data[31]``        M5      58.188
   75     ``hdr0_hec_ok``          M5      58.908
   76     ``hdr0_missed``          M5      59.676
   77     ``hdr0_onu_match``       M5      60.396
   78     ``hdr0_valid``           M5      61.116
   79     ``out1_bytes[0]``        M5      65.868
   80     ``out1_bytes[1]``        M5      66.588
   81     ``out1_bytes[2]``        M5      67.356
   82     ``out1_data[0]``         M5      68.076
   83     ``out1_data[1]``         M5      68.796
   84     ``out1_data[2]``         M5      69.564
   85     ``out1_data[3]``         M5      70.284
   86     ``out1_data[4]``         M5      71.004
   87     ``out1_data[5]``         M5      71.772
   88     ``out1_data[6]``         M5      72.492
   89     ``out1_data[7]``         M5      73.212
   90     ``out1_data[8]``         M5      73.980
   91     ``out1_data[9]``         M5      74.700
   92     ``out1_data[10]``        M5      75.420
   93     ``out1_data[11]``        M5      76.188
   94     ``out1_data[12]``        M5      76.908
   95     ``out1_data[13]``        M5      77.628
   96     ``out1_data[14]``        M5      78.348
   97     ``out1_data[15]``        M5      79.116
   98     ``out1_data[16]``        M5      79.836
   99     ``out1_data[17]``        M5      80.556
   100    ``out1_data[18]``        M5      81.324
   101    ``out1_data[19]``        M5      82.044
   102    ``out1_data[20]``        M5      82.764
   103    ``out1_data[21]``        M5      83.532
   104    ``out1_data[22]``        M5      84.252
   105    ``out1_data[23]``        M5      84.972
   106    ``out1_data[24]``        M5      85.740
   107    ``out1_data[25]``        M5      86.460
   108    ``out1_data[26]``        M5      87.180
   109    ``out1_data[27]``        M5      87.948
   110    ``out1_data[28]``        M5      88.668
   111    ``out1_data[29]``        M5      89.388
   112    ``out1_data[30]``        M5      90.156
   113    ``out1_data[31]``        M5      90.876
   114    ``out1_eob``             M5      91.596
   115    ``out1_eoc``             M5      92.316
   116    ``out1_sob``             M5      93.084
   117    ``out1_status[0]``       M5      93.804
   118    ``out1_status[1]``       M5      94.524
   119    ``out1_status[2]``       M5      95.292
   120    ``out1_valid``           M5      96.012
   121    ``hdr1_data[0]``         M5      96.732
   122    ``hdr1_data[1]``         M5      97.500
   123    ``hdr1_data[2]``         M5      98.220
   124    ``hdr1_data[3]``         M5      98.940
   125    ``hdr1_data[4]``         M5      99.708
   126    ``hdr1_data[5]``         M5     100.428
   127    ``hdr1_data[6]``         M5     101.148
   128    ``hdr1_data[7]``         M5     101.916
   129    ``hdr1_data[8]``         M5     102.636
   130    ``hdr1_data[9]``         M5     103.356
   131    ``hdr1_data[10]``        M5     104.124
   132    ``hdr1_data[11]``        M5     104.844
   133    ``hdr1_data[12]``        M5     105.564
   134    ``hdr1_data[13]``        M5     106.284
   135    ``hdr1_data[14]``        M5     107.052
   136    ``hdr1_data[15]``        M5     107.772
   137    ``hdr1_data[16]``        M5     108.492
   138    ``hdr1_data[17]``        M5     109.260
   139    ``hdr1_data[18]``        M5     109.980
   140    ``hdr1_data[19]``        M5     110.700
   141    ``hdr1_data[20]``        M5     111.468
   142    ``hdr1_data[21]``        M5     112.188
   143    ``hdr1_data[22]``        M5     112.908
   144    ``hdr1_data[23]``        M5     113.676
   145    ``hdr1_data[24]``        M5     114.396
   146    ``hdr1_data[25]``        M5     115.116
   147    ``hdr1_data[26]``        M5     115.884
   148    ``hdr1_data[27]``        M5     116.604
   149    ``hdr1_data[28]``        M5     117.324
   150    ``hdr1_data[29]``        M5     118.092
   151    ``hdr1_data[30]``        M5     118.812
   152    ``hdr1_data[31]``        M5     119.532
   153    ``hdr1_hec_ok``          M5     120.252
   154    ``hdr1_missed``          M5     121.020
   155    ``hdr1_onu_match``       M5     121.740
   156    ``hdr1_valid``           M5     122.460
   157    ``desc_codewords[0]``    M5     127.020
   158    ``desc_codewords[1]``    M5     127.308
   159    ``desc_codewords[2]``    M5     127.644
   160    ``desc_codewords[3]``    M5     127.980
   161    ``desc_codewords[4]``    M5     128.268
   162    ``desc_codewords[5]``    M5     128.604
   163    ``desc_codewords[6]``    M5     128.892
   164    ``desc_codewords[7]``    M5     129.228
   165    ``desc_codewords[8]``    M5     129.564
   166    ``desc_codewords[9]``    M5     129.852
   167    ``desc_lane[0]``         M5     130.188
   168    ``desc_lane[1]``         M5     130.476
   169    ``desc_last_length[0]``  M5     130.812
   170    ``desc_last_length[1]``  M5     131.148
   171    ``desc_last_length[2]``  M5     131.436
   172    ``desc_last_length[3]``  M5     131.772
   173    ``desc_last_length[4]``  M5     132.060
   174    ``desc_last_length[5]``  M5     132.396
   175    ``desc_last_length[6]``  M5     132.732
   176    ``desc_last_length[7]``  M5     133.020
   177    ``desc_onu_id[0]``       M5     133.356
   178    ``desc_onu_id[1]``       M5     133.644
   179    ``desc_onu_id[2]``       M5     133.980
   180    ``desc_onu_id[3]``       M5     134.316
   181    ``desc_onu_id[4]``       M5     134.604
   182    ``desc_onu_id[5]``       M5     134.940
   183    ``desc_onu_id[6]``       M5     135.228
   184    ``desc_onu_id[7]``       M5     135.564
   185    ``desc_onu_id[8]``       M5     135.900
   186    ``desc_onu_id[9]``       M5     136.188
   187    ``desc_ready[0]``        M5     136.524
   188    ``desc_ready[1]``        M5     136.812
   189    ``desc_ready[2]``        M5     137.148
   190    ``desc_ready[3]``        M5     137.484
   191    ``desc_seed[0]``         M5     137.772
   192    ``desc_seed[1]``         M5     138.108
   193    ``desc_seed[2]``         M5     138.396
   194    ``desc_seed[3]``         M5     138.732
   195    ``desc_seed[4]``         M5     139.068
   196    ``desc_seed[5]``         M5     139.356
   197    ``desc_seed[6]``         M5     139.692
   198    ``desc_seed[7]``         M5     139.980
   199    ``desc_seed[8]``         M5     140.316
   200    ``desc_seed[9]``         M5     140.652
   201    ``desc_seed[10]``        M5     140.940
   202    ``desc_seed[11]``        M5     141.276
   203    ``desc_seed[12]``        M5     141.564
   204    ``desc_seed[13]``        M5     141.900
   205    ``desc_seed[14]``        M5     142.236
   206    ``desc_seed[15]``        M5     142.524
   207    ``desc_seed[16]``        M5     142.860
   208    ``desc_seed[17]``        M5     143.148
   209    ``desc_seed[18]``        M5     143.484
   210    ``desc_seed[19]``        M5     143.820
   211    ``desc_seed[20]``        M5     144.108
   212    ``desc_seed[21]``        M5     144.444
   213    ``desc_seed[22]``        M5     144.732
   214    ``desc_seed[23]``        M5     145.068
   215    ``desc_seed[24]``        M5     145.404
   216    ``desc_seed[25]``        M5     145.692
   217    ``desc_seed[26]``        M5     146.028
   218    ``desc_seed[27]``        M5     146.316
   219    ``desc_seed[28]``        M5     146.652
   220    ``desc_seed[29]``        M5     146.988
   221    ``desc_seed[30]``        M5     147.276
   222    ``desc_seed[31]``        M5     147.612
   223    ``desc_seed[32]``        M5     147.900
   224    ``desc_seed[33]``        M5     148.236
   225    ``desc_seed[34]``        M5     148.572
   226    ``desc_seed[35]``        M5     148.860
   227    ``desc_seed[36]``        M5     149.196
   228    ``desc_seed[37]``        M5     149.484
   229    ``desc_seed[38]``        M5     149.820
   230    ``desc_seed[39]``        M5     150.156
   231    ``desc_seed[40]``        M5     150.444
   232    ``desc_seed[41]``        M5     150.780
   233    ``desc_seed[42]``        M5     151.068
   234    ``desc_seed[43]``        M5     151.404
   235    ``desc_seed[44]``        M5     151.740
   236    ``desc_seed[45]``        M5     152.028
   237    ``desc_seed[46]``        M5     152.364
   238    ``desc_seed[47]``        M5     152.652
   239    ``desc_seed[48]``        M5     152.988
   240    ``desc_seed[49]``        M5     153.324
   241    ``desc_seed[50]``        M5     153.612
   242    ``desc_seed[51]``        M5     153.948
   243    ``desc_seed[52]``        M5     154.236
   244    ``desc_seed[53]``        M5     154.572
   245    ``desc_seed[54]``        M5     154.908
   246    ``desc_seed[55]``        M5     155.196
   247    ``desc_seed[56]``        M5     155.532
   248    ``desc_seed[57]``        M5     155.820
   249    ``desc_start[0]``        M5     156.156
   250    ``desc_start[1]``        M5     156.492
   251    ``desc_start[2]``        M5     156.780
   252    ``desc_start[3]``        M5     157.116
   253    ``desc_start[4]``        M5     157.404
   254    ``desc_start[5]``        M5     157.740
   255    ``desc_start[6]``        M5     158.076
   256    ``desc_start[7]``        M5     158.364
   257    ``desc_start[8]``        M5     158.700
   258    ``desc_start[9]``        M5     158.988
   259    ``desc_start[10]``       M5     159.324
   260    ``desc_start[11]``       M5     159.660
   261    ``desc_start[12]``       M5     159.948
   262    ``desc_start[13]``       M5     160.284
   263    ``desc_start[14]``       M5     160.572
   264    ``desc_start[15]``       M5     160.908
   265    ``desc_valid``           M5     161.244
   266    ``cfg_in_data[0]``       M5     161.532
   267    ``cfg_in_data[1]``       M5     161.868
   268    ``cfg_in_data[2]``       M5     162.156
   269    ``cfg_in_data[3]``       M5     162.492
   270    ``cfg_in_data[4]``       M5     162.828
   271    ``cfg_in_data[5]``       M5     163.116
   272    ``cfg_in_data[6]``       M5     163.452
   273    ``cfg_in_data[7]``       M5     163.740
   274    ``cfg_in_data[8]``       M5     164.076
   275    ``cfg_in_data[9]``       M5     164.412
   276    ``cfg_in_data[10]``      M5     164.700
   277    ``cfg_in_data[11]``      M5     165.036
   278    ``cfg_in_data[12]``      M5     165.324
   279    ``cfg_in_data[13]``      M5     165.660
   280    ``cfg_in_data[14]``      M5     165.996
   281    ``cfg_in_data[15]``      M5     166.284
   282    ``cfg_in_data[16]``      M5     166.620
   283    ``cfg_in_data[17]``      M5     166.908
   284    ``cfg_in_data[18]``      M5     167.244
   285    ``cfg_in_data[19]``      M5     167.580
   286    ``cfg_in_data[20]``      M5     167.868
   287    ``cfg_in_data[21]``      M5     168.204
   288    ``cfg_in_data[22]``      M5     168.492
   289    ``cfg_in_data[23]``      M5     168.828
   290    ``cfg_in_data[24]``      M5     169.164
   291    ``cfg_in_data[25]``      M5     169.452
   292    ``cfg_in_data[26]``      M5     169.788
   293    ``cfg_in_data[27]``      M5     170.076
   294    ``cfg_in_data[28]``      M5     170.412
   295    ``cfg_in_data[29]``      M5     170.748
   296    ``cfg_in_data[30]``      M5     171.036
   297    ``cfg_in_data[31]``      M5     171.372
   298    ``cfg_in_first``         M5     171.660
   299    ``cfg_in_last``          M5     171.996
   300    ``cfg_in_ready``         M5     172.332
   301    ``cfg_in_valid``         M5     172.620
   302    ``cfg_out_data[0]``      M5     172.956
   303    ``cfg_out_data[1]``      M5     173.244
   304    ``cfg_out_data[2]``      M5     173.580
   305    ``cfg_out_data[3]``      M5     173.916
   306    ``cfg_out_data[4]``      M5     174.204
   307    ``cfg_out_data[5]``      M5     174.540
   308    ``cfg_out_data[6]``      M5     174.828
   309    ``cfg_out_data[7]``      M5     175.164
   310    ``cfg_out_data[8]``      M5     175.500
   311    ``cfg_out_data[9]``      M5     175.788
   312    ``cfg_out_data[10]``     M5     176.124
   313    ``cfg_out_data[11]``     M5     176.412
   314    ``cfg_out_data[12]``     M5     176.748
   315    ``cfg_out_data[13]``     M5     177.084
   316    ``cfg_out_data[14]``     M5     177.372
   317    ``cfg_out_data[15]``     M5     177.708
   318    ``cfg_out_data[16]``     M5     177.996
   319    ``cfg_out_data[17]``     M5     178.332
   320    ``cfg_out_data[18]``     M5     178.668
   321    ``cfg_out_data[19]``     M5     178.956
   322    ``cfg_out_data[20]``     M5     179.292
   323    ``cfg_out_data[21]``     M5     179.580
   324    ``cfg_out_data[22]``     M5     179.916
   325    ``cfg_out_data[23]``     M5     180.252
   326    ``cfg_out_data[24]``     M5     180.540
   327    ``cfg_out_data[25]``     M5     180.876
   328    ``cfg_out_data[26]``     M5     181.164
   329    ``cfg_out_data[27]``     M5     181.500
   330    ``cfg_out_data[28]``     M5     181.836
   331    ``cfg_out_data[29]``     M5     182.124
   332    ``cfg_out_data[30]``     M5     182.460
   333    ``cfg_out_data[31]``     M5     182.748
   334    ``cfg_out_first``        M5     183.084
   335    ``cfg_out_last``         M5     183.420
   336    ``cfg_out_ready``        M5     183.708
   337    ``cfg_out_valid``        M5     184.044
   338    ``out2_bytes[0]``        M5     188.556
   339    ``out2_bytes[1]``        M5     189.276
   340    ``out2_bytes[2]``        M5     190.044
   341    ``out2_data[0]``         M5     190.764
   342    ``out2_data[1]``         M5     191.484
   343    ``out2_data[2]``         M5     192.252
   344    ``out2_data[3]``         M5     192.972
   345    ``out2_data[4]``         M5     193.692
   346    ``out2_data[5]``         M5     194.460
   347    ``out2_data[6]``         M5     195.180
   348    ``out2_data[7]``         M5     195.900
   349    ``out2_data[8]``         M5     196.668
   350    ``out2_data[9]``         M5     197.388
   351    ``out2_data[10]``        M5     198.108
   352    ``out2_data[11]``        M5     198.876
   353    ``out2_data[12]``        M5     199.596
   354    ``out2_data[13]``        M5     200.316
   355    ``out2_data[14]``        M5     201.036
   356    ``out2_data[15]``        M5     201.804
   357    ``out2_data[16]``        M5     202.524
   358    ``out2_data[17]``        M5     203.244
   359    ``out2_data[18]``        M5     204.012
   360    ``out2_data[19]``        M5     204.732
   361    ``out2_data[20]``        M5     205.452
   362    ``out2_data[21]``        M5     206.220
   363    ``out2_data[22]``        M5     206.940
   364    ``out2_data[23]``        M5     207.660
   365    ``out2_data[24]``        M5     208.428
   366    ``out2_data[25]``        M5     209.148
   367    ``out2_data[26]``        M5     209.868
   368    ``out2_data[27]``        M5     210.636
   369    ``out2_data[28]``        M5     211.356
   370    ``out2_data[29]``        M5     212.076
   371    ``out2_data[30]``        M5     212.844
   372    ``out2_data[31]``        M5     213.564
   373    ``out2_eob``             M5     214.284
   374    ``out2_eoc``             M5     215.004
   375    ``out2_sob``             M5     215.772
   376    ``out2_status[0]``       M5     216.492
   377    ``out2_status[1]``       M5     217.212
   378    ``out2_status[2]``       M5     217.980
   379    ``out2_valid``           M5     218.700
   380    ``hdr2_data[0]``         M5     219.420
   381    ``hdr2_data[1]``         M5     220.188
   382    ``hdr2_data[2]``         M5     220.908
   383    ``hdr2_data[3]``         M5     221.628
   384    ``hdr2_data[4]``         M5     222.396
   385    ``hdr2_data[5]``         M5     223.116
   386    ``hdr2_data[6]``         M5     223.836
   387    ``hdr2_data[7]``         M5     224.604
   388    ``hdr2_data[8]``         M5     225.324
   389    ``hdr2_data[9]``         M5     226.044
   390    ``hdr2_data[10]``        M5     226.812
   391    ``hdr2_data[11]``        M5     227.532
   392    ``hdr2_data[12]``        M5     228.252
   393    ``hdr2_data[13]``        M5     228.972
   394    ``hdr2_data[14]``        M5     229.740
   395    ``hdr2_data[15]``        M5     230.460
   396    ``hdr2_data[16]``        M5     231.180
   397    ``hdr2_data[17]``        M5     231.948
   398    ``hdr2_data[18]``        M5     232.668
   399    ``hdr2_data[19]``        M5     233.388
   400    ``hdr2_data[20]``        M5     234.156
   401    ``hdr2_data[21]``        M5     234.876
   402    ``hdr2_data[22]``        M5     235.596
   403    ``hdr2_data[23]``        M5     236.364
   404    ``hdr2_data[24]``        M5     237.084
   405    ``hdr2_data[25]``        M5     237.804
   406    ``hdr2_data[26]``        M5     238.572
   407    ``hdr2_data[27]``        M5     239.292
   408    ``hdr2_data[28]``        M5     240.012
   409    ``hdr2_data[29]``        M5     240.780
   410    ``hdr2_data[30]``        M5     241.500
   411    ``hdr2_data[31]``        M5     242.220
   412    ``hdr2_hec_ok``          M5     242.940
   413    ``hdr2_missed``          M5     243.708
   414    ``hdr2_onu_match``       M5     244.428
   415    ``hdr2_valid``           M5     245.148
   416    ``out3_bytes[0]``        M5     249.900
   417    ``out3_bytes[1]``        M5     250.620
   418    ``out3_bytes[2]``        M5     251.388
   419    ``out3_data[0]``         M5     252.108
   420    ``out3_data[1]``         M5     252.828
   421    ``out3_data[2]``         M5     253.596
   422    ``out3_data[3]``         M5     254.316
   423    ``out3_data[4]``         M5     255.036
   424    ``out3_data[5]``         M5     255.804
   425    ``out3_data[6]``         M5     256.524
   426    ``out3_data[7]``         M5     257.244
   427    ``out3_data[8]``         M5     258.012
   428    ``out3_data[9]``         M5     258.732
   429    ``out3_data[10]``        M5     259.452
   430    ``out3_data[11]``        M5     260.220
   431    ``out3_data[12]``        M5     260.940
   432    ``out3_data[13]``        M5     261.660
   433    ``out3_data[14]``        M5     262.380
   434    ``out3_data[15]``        M5     263.148
   435    ``out3_data[16]``        M5     263.868
   436    ``out3_data[17]``        M5     264.588
   437    ``out3_data[18]``        M5     265.356
   438    ``out3_data[19]``        M5     266.076
   439    ``out3_data[20]``        M5     266.796
   440    ``out3_data[21]``        M5     267.564
   441    ``out3_data[22]``        M5     268.284
   442    ``out3_data[23]``        M5     269.004
   443    ``out3_data[24]``        M5     269.772
   444    ``out3_data[25]``        M5     270.492
   445    ``out3_data[26]``        M5     271.212
   446    ``out3_data[27]``        M5     271.980
   447    ``out3_data[28]``        M5     272.700
   448    ``out3_data[29]``        M5     273.420
   449    ``out3_data[30]``        M5     274.188
   450    ``out3_data[31]``        M5     274.908
   451    ``out3_eob``             M5     275.628
   452    ``out3_eoc``             M5     276.348
   453    ``out3_sob``             M5     277.116
   454    ``out3_status[0]``       M5     277.836
   455    ``out3_status[1]``       M5     278.556
   456    ``out3_status[2]``       M5     279.324
   457    ``out3_valid``           M5     280.044
   458    ``hdr3_data[0]``         M5     280.764
   459    ``hdr3_data[1]``         M5     281.532
   460    ``hdr3_data[2]``         M5     282.252
   461    ``hdr3_data[3]``         M5     282.972
   462    ``hdr3_data[4]``         M5     283.740
   463    ``hdr3_data[5]``         M5     284.460
   464    ``hdr3_data[6]``         M5     285.180
   465    ``hdr3_data[7]``         M5     285.948
   466    ``hdr3_data[8]``         M5     286.668
   467    ``hdr3_data[9]``         M5     287.388
   468    ``hdr3_data[10]``        M5     288.156
   469    ``hdr3_data[11]``        M5     288.876
   470    ``hdr3_data[12]``        M5     289.596
   471    ``hdr3_data[13]``        M5     290.316
   472    ``hdr3_data[14]``        M5     291.084
   473    ``hdr3_data[15]``        M5     291.804
   474    ``hdr3_data[16]``        M5     292.524
   475    ``hdr3_data[17]``        M5     293.292
   476    ``hdr3_data[18]``        M5     294.012
   477    ``hdr3_data[19]``        M5     294.732
   478    ``hdr3_data[20]``        M5     295.500
   479    ``hdr3_data[21]``        M5     296.220
   480    ``hdr3_data[22]``        M5     296.940
   481    ``hdr3_data[23]``        M5     297.708
   482    ``hdr3_data[24]``        M5     298.428
   483    ``hdr3_data[25]``        M5     299.148
   484    ``hdr3_data[26]``        M5     299.916
   485    ``hdr3_data[27]``        M5     300.636
   486    ``hdr3_data[28]``        M5     301.356
   487    ``hdr3_data[29]``        M5     302.124
   488    ``hdr3_data[30]``        M5     302.844
   489    ``hdr3_data[31]``        M5     303.564
   490    ``hdr3_hec_ok``          M5     304.284
   491    ``hdr3_missed``          M5     305.052
   492    ``hdr3_onu_match``       M5     305.772
   493    ``hdr3_valid``           M5     306.492
   =====  =======================  =====  =======

South edge
----------

.. table:: South pins, west to east

   =====  ================  =====  =======
   Order  Pin               Layer  x (um)
   =====  ================  =====  =======
   1      ``rx0_data[0]``   M5       6.924
   2      ``rx0_data[1]``   M5       8.364
   3      ``rx0_data[2]``   M5       9.852
   4      ``rx0_data[3]``   M5      11.340
   5      ``rx0_data[4]``   M5      12.828
   6      ``rx0_data[5]``   M5      14.316
   7      ``rx0_data[6]``   M5      15.804
   8      ``rx0_data[7]``   M5      17.292
   9      ``rx0_data[8]``   M5      18.732
   10     ``rx0_data[9]``   M5      20.220
   11     ``rx0_data[10]``  M5      21.708
   12     ``rx0_data[11]``  M5      23.196
   13     ``rx0_data[12]``  M5      24.684
   14     ``rx0_data[13]``  M5      26.172
   15     ``rx0_data[14]``  M5      27.660
   16     ``rx0_data[15]``  M5      29.148
   17     ``rx0_clk``       M5      30.588
   18     ``rx0_rst_n``     M5      32.076
   19     ``rx0_data[16]``  M5      33.564
   20     ``rx0_data[17]``  M5      35.052
   21     ``rx0_data[18]``  M5      36.540
   22     ``rx0_data[19]``  M5      38.028
   23     ``rx0_data[20]``  M5      39.516
   24     ``rx0_data[21]``  M5      41.004
   25     ``rx0_data[22]``  M5      42.444
   26     ``rx0_data[23]``  M5      43.932
   27     ``rx0_data[24]``  M5      45.420
   28     ``rx0_data[25]``  M5      46.908
   29     ``rx0_data[26]``  M5      48.396
   30     ``rx0_data[27]``  M5      49.884
   31     ``rx0_data[28]``  M5      51.372
   32     ``rx0_data[29]``  M5      52.860
   33     ``rx0_data[30]``  M5      54.300
   34     ``rx0_data[31]``  M5      55.788
   35     ``scan_in[12]``   M5      57.276
   36     ``scan_out[12]``  M5      58.764
   37     ``rx1_data[0]``   M5      68.268
   38     ``rx1_data[1]``   M5      69.708
   39     ``rx1_data[2]``   M5      71.196
   40     ``rx1_data[3]``   M5      72.684
   41     ``rx1_data[4]``   M5      74.172
   42     ``rx1_data[5]``   M5      75.660
   43     ``rx1_data[6]``   M5      77.148
   44     ``rx1_data[7]``   M5      78.636
   45     ``rx1_data[8]``   M5      80.076
   46     ``rx1_data[9]``   M5      81.564
   47     ``rx1_data[10]``  M5      83.052
   48     ``rx1_data[11]``  M5      84.540
   49     ``rx1_data[12]``  M5      86.028
   50     ``rx1_data[13]``  M5      87.516
   51     ``rx1_data[14]``  M5      89.004
   52     ``rx1_data[15]``  M5      90.492
   53     ``rx1_clk``       M5      91.932
   54     ``rx1_rst_n``     M5      93.420
   55     ``rx1_data[16]``  M5      94.908
   56     ``rx1_data[17]``  M5      96.396
   57     ``rx1_data[18]``  M5      97.884
   58     ``rx1_data[19]``  M5      99.372
   59     ``rx1_data[20]``  M5     100.860
   60     ``rx1_data[21]``  M5     102.348
   61     ``rx1_data[22]``  M5     103.788
   62     ``rx1_data[23]``  M5     105.276
   63     ``rx1_data[24]``  M5     106.764
   64     ``rx1_data[25]``  M5     108.252
   65     ``rx1_data[26]``  M5     109.740
   66     ``rx1_data[27]``  M5     111.228
   67     ``rx1_data[28]``  M5     112.716
   68     ``rx1_data[29]``  M5     114.204
   69     ``rx1_data[30]``  M5     115.644
   70     ``rx1_data[31]``  M5     117.132
   71     ``scan_in[13]``   M5     118.620
   72     ``scan_out[13]``  M5     120.108
   73     ``scan_in[0]``    M5     133.644
   74     ``scan_in[1]``    M5     135.276
   75     ``scan_in[2]``    M5     136.908
   76     ``scan_in[3]``    M5     138.540
   77     ``scan_in[4]``    M5     140.124
   78     ``scan_in[5]``    M5     141.756
   79     ``scan_in[6]``    M5     143.388
   80     ``scan_in[7]``    M5     144.972
   81     ``scan_in[8]``    M5     146.604
   82     ``scan_in[9]``    M5     148.236
   83     ``scan_in[10]``   M5     149.868
   84     ``scan_in[11]``   M5     151.452
   85     ``scan_en``       M5     153.084
   86     ``core_rst_n``    M5     154.716
   87     ``core_clk``      M5     156.348
   88     ``test_mode``     M5     157.932
   89     ``scan_out[0]``   M5     159.564
   90     ``scan_out[1]``   M5     161.196
   91     ``scan_out[2]``   M5     162.828
   92     ``scan_out[3]``   M5     164.412
   93     ``scan_out[4]``   M5     166.044
   94     ``scan_out[5]``   M5     167.676
   95     ``scan_out[6]``   M5     169.308
   96     ``scan_out[7]``   M5     170.892
   97     ``scan_out[8]``   M5     172.524
   98     ``scan_out[9]``   M5     174.156
   99     ``scan_out[10]``  M5     175.740
   100    ``scan_out[11]``  M5     177.372
   101    ``rx2_data[0]``   M5     190.956
   102    ``rx2_data[1]``   M5     192.396
   103    ``rx2_data[2]``   M5     193.884
   104    ``rx2_data[3]``   M5     195.372
   105    ``rx2_data[4]``   M5     196.860
   106    ``rx2_data[5]``   M5     198.348
   107    ``rx2_data[6]``   M5     199.836
   108    ``rx2_data[7]``   M5     201.324
   109    ``rx2_data[8]``   M5     202.764
   110    ``rx2_data[9]``   M5     204.252
   111    ``rx2_data[10]``  M5     205.740
   112    ``rx2_data[11]``  M5     207.228
   113    ``rx2_data[12]``  M5     208.716
   114    ``rx2_data[13]``  M5     210.204
   115    ``rx2_data[14]``  M5     211.692
   116    ``rx2_data[15]``  M5     213.180
   117    ``rx2_clk``       M5     214.620
   118    ``rx2_rst_n``     M5     216.108
   119    ``rx2_data[16]``  M5     217.596
   120    ``rx2_data[17]``  M5     219.084
   121    ``rx2_data[18]``  M5     220.572
   122    ``rx2_data[19]``  M5     222.060
   123    ``rx2_data[20]``  M5     223.548
   124    ``rx2_data[21]``  M5     225.036
   125    ``rx2_data[22]``  M5     226.476
   126    ``rx2_data[23]``  M5     227.964
   127    ``rx2_data[24]``  M5     229.452
   128    ``rx2_data[25]``  M5     230.940
   129    ``rx2_data[26]``  M5     232.428
   130    ``rx2_data[27]``  M5     233.916
   131    ``rx2_data[28]``  M5     235.404
   132    ``rx2_data[29]``  M5     236.892
   133    ``rx2_data[30]``  M5     238.332
   134    ``rx2_data[31]``  M5     239.820
   135    ``scan_in[14]``   M5     241.308
   136    ``scan_out[14]``  M5     242.796
   137    ``rx3_data[0]``   M5     252.300
   138    ``rx3_data[1]``   M5     253.740
   139    ``rx3_data[2]``   M5     255.228
   140    ``rx3_data[3]``   M5     256.716
   141    ``rx3_data[4]``   M5     258.204
   142    ``rx3_data[5]``   M5     259.692
   143    ``rx3_data[6]``   M5     261.180
   144    ``rx3_data[7]``   M5     262.668
   145    ``rx3_data[8]``   M5     264.108
   146    ``rx3_data[9]``   M5     265.596
   147    ``rx3_data[10]``  M5     267.084
   148    ``rx3_data[11]``  M5     268.572
   149    ``rx3_data[12]``  M5     270.060
   150    ``rx3_data[13]``  M5     271.548
   151    ``rx3_data[14]``  M5     273.036
   152    ``rx3_data[15]``  M5     274.524
   153    ``rx3_clk``       M5     275.964
   154    ``rx3_rst_n``     M5     277.452
   155    ``rx3_data[16]``  M5     278.940
   156    ``rx3_data[17]``  M5     280.428
   157    ``rx3_data[18]``  M5     281.916
   158    ``rx3_data[19]``  M5     283.404
   159    ``rx3_data[20]``  M5     284.892
   160    ``rx3_data[21]``  M5     286.380
   161    ``rx3_data[22]``  M5     287.820
   162    ``rx3_data[23]``  M5     289.308
   163    ``rx3_data[24]``  M5     290.796
   164    ``rx3_data[25]``  M5     292.284
   165    ``rx3_data[26]``  M5     293.772
   166    ``rx3_data[27]``  M5     295.260
   167    ``rx3_data[28]``  M5     296.748
   168    ``rx3_data[29]``  M5     298.236
   169    ``rx3_data[30]``  M5     299.676
   170    ``rx3_data[31]``  M5     301.164
   171    ``scan_in[15]``   M5     302.652
   172    ``scan_out[15]``  M5     304.140
   =====  ================  =====  =======

West edge
---------

.. table:: West pins, south to north

   =====  ====================  =====  =======
   Order  Pin                   Layer  y (um)
   =====  ====================  =====  =======
   1      ``bus_in_data[0]``    M6      49.616
   2      ``bus_in_data[1]``    M6      49.808
   3      ``bus_in_data[2]``    M6      50.064
   4      ``bus_in_data[3]``    M6      50.256
   5      ``bus_in_data[4]``    M6      50.448
   6      ``bus_in_data[5]``    M6      50.704
   7      ``bus_in_data[6]``    M6      50.896
   8      ``bus_in_data[7]``    M6      51.088
   9      ``bus_in_data[8]``    M6      51.280
   10     ``bus_in_data[9]``    M6      51.536
   11     ``bus_in_data[10]``   M6      51.728
   12     ``bus_in_data[11]``   M6      51.920
   13     ``bus_in_data[12]``   M6      52.112
   14     ``bus_in_data[13]``   M6      52.368
   15     ``bus_in_data[14]``   M6      52.560
   16     ``bus_in_data[15]``   M6      52.752
   17     ``bus_in_data[16]``   M6      52.944
   18     ``bus_in_data[17]``   M6      53.200
   19     ``bus_in_data[18]``   M6      53.392
   20     ``bus_in_data[19]``   M6      53.584
   21     ``bus_in_data[20]``   M6      53.840
   22     ``bus_in_data[21]``   M6      54.032
   23     ``bus_in_data[22]``   M6      54.224
   24     ``bus_in_data[23]``   M6      54.416
   25     ``bus_in_data[24]``   M6      54.672
   26     ``bus_in_data[25]``   M6      54.864
   27     ``bus_in_data[26]``   M6      55.056
   28     ``bus_in_data[27]``   M6      55.248
   29     ``bus_in_data[28]``   M6      55.504
   30     ``bus_in_data[29]``   M6      55.696
   31     ``bus_in_data[30]``   M6      55.888
   32     ``bus_in_data[31]``   M6      56.144
   33     ``bus_in_data[32]``   M6      56.336
   34     ``bus_in_data[33]``   M6      56.528
   35     ``bus_in_data[34]``   M6      56.720
   36     ``bus_in_data[35]``   M6      56.976
   37     ``bus_in_data[36]``   M6      57.168
   38     ``bus_in_data[37]``   M6      57.360
   39     ``bus_in_data[38]``   M6      57.552
   40     ``bus_in_data[39]``   M6      57.808
   41     ``bus_in_data[40]``   M6      58.000
   42     ``bus_in_data[41]``   M6      58.192
   43     ``bus_in_data[42]``   M6      58.448
   44     ``bus_in_data[43]``   M6      58.640
   45     ``bus_in_data[44]``   M6      58.832
   46     ``bus_in_data[45]``   M6      59.024
   47     ``bus_in_data[46]``   M6      59.280
   48     ``bus_in_data[47]``   M6      59.472
   49     ``bus_in_data[48]``   M6      59.664
   50     ``bus_in_data[49]``   M6      59.856
   51     ``bus_in_data[50]``   M6      60.112
   52     ``bus_in_data[51]``   M6      60.304
   53     ``bus_in_data[52]``   M6      60.496
   54     ``bus_in_data[53]``   M6      60.752
   55     ``bus_in_data[54]``   M6      60.944
   56     ``bus_in_data[55]``   M6      61.136
   57     ``bus_in_data[56]``   M6      61.328
   58     ``bus_in_data[57]``   M6      61.584
   59     ``bus_in_data[58]``   M6      61.776
   60     ``bus_in_data[59]``   M6      61.968
   61     ``bus_in_data[60]``   M6      62.160
   62     ``bus_in_data[61]``   M6      62.416
   63     ``bus_in_data[62]``   M6      62.608
   64     ``bus_in_data[63]``   M6      62.800
   65     ``bus_in_data[64]``   M6      63.056
   66     ``bus_in_data[65]``   M6      63.248
   67     ``bus_in_data[66]``   M6      63.440
   68     ``bus_in_data[67]``   M6      63.632
   69     ``bus_in_data[68]``   M6      63.888
   70     ``bus_in_data[69]``   M6      64.080
   71     ``bus_in_data[70]``   M6      64.272
   72     ``bus_in_data[71]``   M6      64.464
   73     ``bus_in_data[72]``   M6      64.720
   74     ``bus_in_data[73]``   M6      64.912
   75     ``bus_in_data[74]``   M6      65.104
   76     ``bus_in_data[75]``   M6      65.360
   77     ``bus_in_data[76]``   M6      65.552
   78     ``bus_in_data[77]``   M6      65.744
   79     ``bus_in_data[78]``   M6      65.936
   80     ``bus_in_data[79]``   M6      66.192
   81     ``bus_in_data[80]``   M6      66.384
   82     ``bus_in_data[81]``   M6      66.576
   83     ``bus_in_data[82]``   M6      66.768
   84     ``bus_in_data[83]``   M6      67.024
   85     ``bus_in_data[84]``   M6      67.216
   86     ``bus_in_data[85]``   M6      67.408
   87     ``bus_in_data[86]``   M6      67.664
   88     ``bus_in_data[87]``   M6      67.856
   89     ``bus_in_data[88]``   M6      68.048
   90     ``bus_in_data[89]``   M6      68.240
   91     ``bus_in_data[90]``   M6      68.496
   92     ``bus_in_data[91]``   M6      68.688
   93     ``bus_in_data[92]``   M6      68.880
   94     ``bus_in_data[93]``   M6      69.072
   95     ``bus_in_data[94]``   M6      69.328
   96     ``bus_in_data[95]``   M6      69.520
   97     ``bus_in_data[96]``   M6      69.712
   98     ``bus_in_data[97]``   M6      69.968
   99     ``bus_in_data[98]``   M6      70.160
   100    ``bus_in_data[99]``   M6      70.352
   101    ``bus_in_data[100]``  M6      70.544
   102    ``bus_in_data[101]``  M6      70.800
   103    ``bus_in_data[102]``  M6      70.992
   104    ``bus_in_data[103]``  M6      71.184
   105    ``bus_in_data[104]``  M6      71.376
   106    ``bus_in_data[105]``  M6      71.632
   107    ``bus_in_data[106]``  M6      71.824
   108    ``bus_in_data[107]``  M6      72.016
   109    ``bus_in_data[108]``  M6      72.272
   110    ``bus_in_data[109]``  M6      72.464
   111    ``bus_in_data[110]``  M6      72.656
   112    ``bus_in_data[111]``  M6      72.848
   113    ``bus_in_data[112]``  M6      73.104
   114    ``bus_in_data[113]``  M6      73.296
   115    ``bus_in_data[114]``  M6      73.488
   116    ``bus_in_data[115]``  M6      73.680
   117    ``bus_in_data[116]``  M6      73.936
   118    ``bus_in_data[117]``  M6      74.128
   119    ``bus_in_data[118]``  M6      74.320
   120    ``bus_in_data[119]``  M6      74.576
   121    ``bus_in_data[120]``  M6      74.768
   122    ``bus_in_data[121]``  M6      74.960
   123    ``bus_in_data[122]``  M6      75.152
   124    ``bus_in_data[123]``  M6      75.408
   125    ``bus_in_data[124]``  M6      75.600
   126    ``bus_in_data[125]``  M6      75.792
   127    ``bus_in_data[126]``  M6      75.984
   128    ``bus_in_data[127]``  M6      76.240
   129    ``bus_in_data[128]``  M6      76.432
   130    ``bus_in_data[129]``  M6      76.624
   131    ``bus_in_data[130]``  M6      76.880
   132    ``bus_in_data[131]``  M6      77.072
   133    ``bus_in_data[132]``  M6      77.264
   134    ``bus_in_data[133]``  M6      77.456
   135    ``bus_in_data[134]``  M6      77.712
   136    ``bus_in_data[135]``  M6      77.904
   137    ``bus_in_data[136]``  M6      78.096
   138    ``bus_in_data[137]``  M6      78.288
   139    ``bus_in_data[138]``  M6      78.544
   140    ``bus_in_data[139]``  M6      78.736
   141    ``bus_in_data[140]``  M6      78.928
   142    ``bus_in_data[141]``  M6      79.184
   143    ``bus_in_data[142]``  M6      79.376
   144    ``bus_in_data[143]``  M6      79.568
   145    ``bus_in_data[144]``  M6      79.760
   146    ``bus_in_data[145]``  M6      80.016
   147    ``bus_in_data[146]``  M6      80.208
   148    ``bus_in_data[147]``  M6      80.400
   149    ``bus_in_data[148]``  M6      80.592
   150    ``bus_in_data[149]``  M6      80.848
   151    ``bus_in_data[150]``  M6      81.040
   152    ``bus_in_data[151]``  M6      81.232
   153    ``bus_in_data[152]``  M6      81.488
   154    ``bus_in_data[153]``  M6      81.680
   155    ``bus_in_data[154]``  M6      81.872
   156    ``bus_in_data[155]``  M6      82.064
   157    ``bus_in_data[156]``  M6      82.320
   158    ``bus_in_data[157]``  M6      82.512
   159    ``bus_in_data[158]``  M6      82.704
   160    ``bus_in_data[159]``  M6      82.896
   161    ``bus_in_data[160]``  M6      83.152
   162    ``bus_in_data[161]``  M6      83.344
   163    ``bus_in_data[162]``  M6      83.536
   164    ``bus_in_data[163]``  M6      83.792
   165    ``bus_in_data[164]``  M6      83.984
   166    ``bus_in_data[165]``  M6      84.176
   167    ``bus_in_data[166]``  M6      84.368
   168    ``bus_in_data[167]``  M6      84.624
   169    ``bus_in_data[168]``  M6      84.816
   170    ``bus_in_data[169]``  M6      85.008
   171    ``bus_in_data[170]``  M6      85.200
   172    ``bus_in_data[171]``  M6      85.456
   173    ``bus_in_data[172]``  M6      85.648
   174    ``bus_in_data[173]``  M6      85.840
   175    ``bus_in_data[174]``  M6      86.096
   176    ``bus_in_data[175]``  M6      86.288
   177    ``bus_in_data[176]``  M6      86.480
   178    ``bus_in_data[177]``  M6      86.672
   179    ``bus_in_data[178]``  M6      86.928
   180    ``bus_in_data[179]``  M6      87.120
   181    ``bus_in_data[180]``  M6      87.312
   182    ``bus_in_data[181]``  M6      87.504
   183    ``bus_in_data[182]``  M6      87.760
   184    ``bus_in_data[183]``  M6      87.952
   185    ``bus_in_data[184]``  M6      88.144
   186    ``bus_in_data[185]``  M6      88.400
   187    ``bus_in_data[186]``  M6      88.592
   188    ``bus_in_data[187]``  M6      88.784
   189    ``bus_in_data[188]``  M6      88.976
   190    ``bus_in_data[189]``  M6      89.232
   191    ``bus_in_data[190]``  M6      89.424
   192    ``bus_in_data[191]``  M6      89.616
   193    ``bus_in_data[192]``  M6      89.808
   194    ``bus_in_data[193]``  M6      90.064
   195    ``bus_in_data[194]``  M6      90.256
   196    ``bus_in_data[195]``  M6      90.448
   197    ``bus_in_data[196]``  M6      90.640
   198    ``bus_in_data[197]``  M6      90.896
   199    ``bus_in_data[198]``  M6      91.088
   200    ``bus_in_data[199]``  M6      91.280
   201    ``bus_in_data[200]``  M6      91.536
   202    ``bus_in_data[201]``  M6      91.728
   203    ``bus_in_data[202]``  M6      91.920
   204    ``bus_in_data[203]``  M6      92.112
   205    ``bus_in_data[204]``  M6      92.368
   206    ``bus_in_data[205]``  M6      92.560
   207    ``bus_in_data[206]``  M6      92.752
   208    ``bus_in_data[207]``  M6      92.944
   209    ``bus_in_data[208]``  M6      93.200
   210    ``bus_in_data[209]``  M6      93.392
   211    ``bus_in_data[210]``  M6      93.584
   212    ``bus_in_data[211]``  M6      93.840
   213    ``bus_in_data[212]``  M6      94.032
   214    ``bus_in_data[213]``  M6      94.224
   215    ``bus_in_data[214]``  M6      94.416
   216    ``bus_in_data[215]``  M6      94.672
   217    ``bus_in_data[216]``  M6      94.864
   218    ``bus_in_data[217]``  M6      95.056
   219    ``bus_in_data[218]``  M6      95.248
   220    ``bus_in_data[219]``  M6      95.504
   221    ``bus_in_data[220]``  M6      95.696
   222    ``bus_in_data[221]``  M6      95.888
   223    ``bus_in_data[222]``  M6      96.144
   224    ``bus_in_data[223]``  M6      96.336
   225    ``bus_in_data[224]``  M6      96.528
   226    ``bus_in_data[225]``  M6      96.720
   227    ``bus_in_data[226]``  M6      96.976
   228    ``bus_in_data[227]``  M6      97.168
   229    ``bus_in_data[228]``  M6      97.360
   230    ``bus_in_data[229]``  M6      97.552
   231    ``bus_in_data[230]``  M6      97.808
   232    ``bus_in_data[231]``  M6      98.000
   233    ``bus_in_data[232]``  M6      98.192
   234    ``bus_in_data[233]``  M6      98.448
   235    ``bus_in_data[234]``  M6      98.640
   236    ``bus_in_data[235]``  M6      98.832
   237    ``bus_in_data[236]``  M6      99.024
   238    ``bus_in_data[237]``  M6      99.280
   239    ``bus_in_data[238]``  M6      99.472
   240    ``bus_in_data[239]``  M6      99.664
   241    ``bus_in_data[240]``  M6      99.856
   242    ``bus_in_data[241]``  M6     100.112
   243    ``bus_in_data[242]``  M6     100.304
   244    ``bus_in_data[243]``  M6     100.496
   245    ``bus_in_data[244]``  M6     100.752
   246    ``bus_in_data[245]``  M6     100.944
   247    ``bus_in_data[246]``  M6     101.136
   248    ``bus_in_data[247]``  M6     101.328
   249    ``bus_in_data[248]``  M6     101.584
   250    ``bus_in_data[249]``  M6     101.776
   251    ``bus_in_data[250]``  M6     101.968
   252    ``bus_in_data[251]``  M6     102.160
   253    ``bus_in_data[252]``  M6     102.416
   254    ``bus_in_data[253]``  M6     102.608
   255    ``bus_in_data[254]``  M6     102.800
   256    ``bus_in_data[255]``  M6     103.056
   257    ``bus_in_eof``        M6     103.248
   258    ``bus_in_sof``        M6     103.440
   259    ``bus_in_valid``      M6     103.632
   =====  ====================  =====  =======

East edge
---------

.. table:: East pins, south to north

   =====  =====================  =====  =======
   Order  Pin                    Layer  y (um)
   =====  =====================  =====  =======
   1      ``bus_out_data[0]``    M6      49.616
   2      ``bus_out_data[1]``    M6      49.808
   3      ``bus_out_data[2]``    M6      50.064
   4      ``bus_out_data[3]``    M6      50.256
   5      ``bus_out_data[4]``    M6      50.448
   6      ``bus_out_data[5]``    M6      50.704
   7      ``bus_out_data[6]``    M6      50.896
   8      ``bus_out_data[7]``    M6      51.088
   9      ``bus_out_data[8]``    M6      51.280
   10     ``bus_out_data[9]``    M6      51.536
   11     ``bus_out_data[10]``   M6      51.728
   12     ``bus_out_data[11]``   M6      51.920
   13     ``bus_out_data[12]``   M6      52.112
   14     ``bus_out_data[13]``   M6      52.368
   15     ``bus_out_data[14]``   M6      52.560
   16     ``bus_out_data[15]``   M6      52.752
   17     ``bus_out_data[16]``   M6      52.944
   18     ``bus_out_data[17]``   M6      53.200
   19     ``bus_out_data[18]``   M6      53.392
   20     ``bus_out_data[19]``   M6      53.584
   21     ``bus_out_data[20]``   M6      53.840
   22     ``bus_out_data[21]``   M6      54.032
   23     ``bus_out_data[22]``   M6      54.224
   24     ``bus_out_data[23]``   M6      54.416
   25     ``bus_out_data[24]``   M6      54.672
   26     ``bus_out_data[25]``   M6      54.864
   27     ``bus_out_data[26]``   M6      55.056
   28     ``bus_out_data[27]``   M6      55.248
   29     ``bus_out_data[28]``   M6      55.504
   30     ``bus_out_data[29]``   M6      55.696
   31     ``bus_out_data[30]``   M6      55.888
   32     ``bus_out_data[31]``   M6      56.144
   33     ``bus_out_data[32]``   M6      56.336
   34     ``bus_out_data[33]``   M6      56.528
   35     ``bus_out_data[34]``   M6      56.720
   36     ``bus_out_data[35]``   M6      56.976
   37     ``bus_out_data[36]``   M6      57.168
   38     ``bus_out_data[37]``   M6      57.360
   39     ``bus_out_data[38]``   M6      57.552
   40     ``bus_out_data[39]``   M6      57.808
   41     ``bus_out_data[40]``   M6      58.000
   42     ``bus_out_data[41]``   M6      58.192
   43     ``bus_out_data[42]``   M6      58.448
   44     ``bus_out_data[43]``   M6      58.640
   45     ``bus_out_data[44]``   M6      58.832
   46     ``bus_out_data[45]``   M6      59.024
   47     ``bus_out_data[46]``   M6      59.280
   48     ``bus_out_data[47]``   M6      59.472
   49     ``bus_out_data[48]``   M6      59.664
   50     ``bus_out_data[49]``   M6      59.856
   51     ``bus_out_data[50]``   M6      60.112
   52     ``bus_out_data[51]``   M6      60.304
   53     ``bus_out_data[52]``   M6      60.496
   54     ``bus_out_data[53]``   M6      60.752
   55     ``bus_out_data[54]``   M6      60.944
   56     ``bus_out_data[55]``   M6      61.136
   57     ``bus_out_data[56]``   M6      61.328
   58     ``bus_out_data[57]``   M6      61.584
   59     ``bus_out_data[58]``   M6      61.776
   60     ``bus_out_data[59]``   M6      61.968
   61     ``bus_out_data[60]``   M6      62.160
   62     ``bus_out_data[61]``   M6      62.416
   63     ``bus_out_data[62]``   M6      62.608
   64     ``bus_out_data[63]``   M6      62.800
   65     ``bus_out_data[64]``   M6      63.056
   66     ``bus_out_data[65]``   M6      63.248
   67     ``bus_out_data[66]``   M6      63.440
   68     ``bus_out_data[67]``   M6      63.632
   69     ``bus_out_data[68]``   M6      63.888
   70     ``bus_out_data[69]``   M6      64.080
   71     ``bus_out_data[70]``   M6      64.272
   72     ``bus_out_data[71]``   M6      64.464
   73     ``bus_out_data[72]``   M6      64.720
   74     ``bus_out_data[73]``   M6      64.912
   75     ``bus_out_data[74]``   M6      65.104
   76     ``bus_out_data[75]``   M6      65.360
   77     ``bus_out_data[76]``   M6      65.552
   78     ``bus_out_data[77]``   M6      65.744
   79     ``bus_out_data[78]``   M6      65.936
   80     ``bus_out_data[79]``   M6      66.192
   81     ``bus_out_data[80]``   M6      66.384
   82     ``bus_out_data[81]``   M6      66.576
   83     ``bus_out_data[82]``   M6      66.768
   84     ``bus_out_data[83]``   M6      67.024
   85     ``bus_out_data[84]``   M6      67.216
   86     ``bus_out_data[85]``   M6      67.408
   87     ``bus_out_data[86]``   M6      67.664
   88     ``bus_out_data[87]``   M6      67.856
   89     ``bus_out_data[88]``   M6      68.048
   90     ``bus_out_data[89]``   M6      68.240
   91     ``bus_out_data[90]``   M6      68.496
   92     ``bus_out_data[91]``   M6      68.688
   93     ``bus_out_data[92]``   M6      68.880
   94     ``bus_out_data[93]``   M6      69.072
   95     ``bus_out_data[94]``   M6      69.328
   96     ``bus_out_data[95]``   M6      69.520
   97     ``bus_out_data[96]``   M6      69.712
   98     ``bus_out_data[97]``   M6      69.968
   99     ``bus_out_data[98]``   M6      70.160
   100    ``bus_out_data[99]``   M6      70.352
   101    ``bus_out_data[100]``  M6      70.544
   102    ``bus_out_data[101]``  M6      70.800
   103    ``bus_out_data[102]``  M6      70.992
   104    ``bus_out_data[103]``  M6      71.184
   105    ``bus_out_data[104]``  M6      71.376
   106    ``bus_out_data[105]``  M6      71.632
   107    ``bus_out_data[106]``  M6      71.824
   108    ``bus_out_data[107]``  M6      72.016
   109    ``bus_out_data[108]``  M6      72.272
   110    ``bus_out_data[109]``  M6      72.464
   111    ``bus_out_data[110]``  M6      72.656
   112    ``bus_out_data[111]``  M6      72.848
   113    ``bus_out_data[112]``  M6      73.104
   114    ``bus_out_data[113]``  M6      73.296
   115    ``bus_out_data[114]``  M6      73.488
   116    ``bus_out_data[115]``  M6      73.680
   117    ``bus_out_data[116]``  M6      73.936
   118    ``bus_out_data[117]``  M6      74.128
   119    ``bus_out_data[118]``  M6      74.320
   120    ``bus_out_data[119]``  M6      74.576
   121    ``bus_out_data[120]``  M6      74.768
   122    ``bus_out_data[121]``  M6      74.960
   123    ``bus_out_data[122]``  M6      75.152
   124    ``bus_out_data[123]``  M6      75.408
   125    ``bus_out_data[124]``  M6      75.600
   126    ``bus_out_data[125]``  M6      75.792
   127    ``bus_out_data[126]``  M6      75.984
   128    ``bus_out_data[127]``  M6      76.240
   129    ``bus_out_data[128]``  M6      76.432
   130    ``bus_out_data[129]``  M6      76.624
   131    ``bus_out_data[130]``  M6      76.880
   132    ``bus_out_data[131]``  M6      77.072
   133    ``bus_out_data[132]``  M6      77.264
   134    ``bus_out_data[133]``  M6      77.456
   135    ``bus_out_data[134]``  M6      77.712
   136    ``bus_out_data[135]``  M6      77.904
   137    ``bus_out_data[136]``  M6      78.096
   138    ``bus_out_data[137]``  M6      78.288
   139    ``bus_out_data[138]``  M6      78.544
   140    ``bus_out_data[139]``  M6      78.736
   141    ``bus_out_data[140]``  M6      78.928
   142    ``bus_out_data[141]``  M6      79.184
   143    ``bus_out_data[142]``  M6      79.376
   144    ``bus_out_data[143]``  M6      79.568
   145    ``bus_out_data[144]``  M6      79.760
   146    ``bus_out_data[145]``  M6      80.016
   147    ``bus_out_data[146]``  M6      80.208
   148    ``bus_out_data[147]``  M6      80.400
   149    ``bus_out_data[148]``  M6      80.592
   150    ``bus_out_data[149]``  M6      80.848
   151    ``bus_out_data[150]``  M6      81.040
   152    ``bus_out_data[151]``  M6      81.232
   153    ``bus_out_data[152]``  M6      81.488
   154    ``bus_out_data[153]``  M6      81.680
   155    ``bus_out_data[154]``  M6      81.872
   156    ``bus_out_data[155]``  M6      82.064
   157    ``bus_out_data[156]``  M6      82.320
   158    ``bus_out_data[157]``  M6      82.512
   159    ``bus_out_data[158]``  M6      82.704
   160    ``bus_out_data[159]``  M6      82.896
   161    ``bus_out_data[160]``  M6      83.152
   162    ``bus_out_data[161]``  M6      83.344
   163    ``bus_out_data[162]``  M6      83.536
   164    ``bus_out_data[163]``  M6      83.792
   165    ``bus_out_data[164]``  M6      83.984
   166    ``bus_out_data[165]``  M6      84.176
   167    ``bus_out_data[166]``  M6      84.368
   168    ``bus_out_data[167]``  M6      84.624
   169    ``bus_out_data[168]``  M6      84.816
   170    ``bus_out_data[169]``  M6      85.008
   171    ``bus_out_data[170]``  M6      85.200
   172    ``bus_out_data[171]``  M6      85.456
   173    ``bus_out_data[172]``  M6      85.648
   174    ``bus_out_data[173]``  M6      85.840
   175    ``bus_out_data[174]``  M6      86.096
   176    ``bus_out_data[175]``  M6      86.288
   177    ``bus_out_data[176]``  M6      86.480
   178    ``bus_out_data[177]``  M6      86.672
   179    ``bus_out_data[178]``  M6      86.928
   180    ``bus_out_data[179]``  M6      87.120
   181    ``bus_out_data[180]``  M6      87.312
   182    ``bus_out_data[181]``  M6      87.504
   183    ``bus_out_data[182]``  M6      87.760
   184    ``bus_out_data[183]``  M6      87.952
   185    ``bus_out_data[184]``  M6      88.144
   186    ``bus_out_data[185]``  M6      88.400
   187    ``bus_out_data[186]``  M6      88.592
   188    ``bus_out_data[187]``  M6      88.784
   189    ``bus_out_data[188]``  M6      88.976
   190    ``bus_out_data[189]``  M6      89.232
   191    ``bus_out_data[190]``  M6      89.424
   192    ``bus_out_data[191]``  M6      89.616
   193    ``bus_out_data[192]``  M6      89.808
   194    ``bus_out_data[193]``  M6      90.064
   195    ``bus_out_data[194]``  M6      90.256
   196    ``bus_out_data[195]``  M6      90.448
   197    ``bus_out_data[196]``  M6      90.640
   198    ``bus_out_data[197]``  M6      90.896
   199    ``bus_out_data[198]``  M6      91.088
   200    ``bus_out_data[199]``  M6      91.280
   201    ``bus_out_data[200]``  M6      91.536
   202    ``bus_out_data[201]``  M6      91.728
   203    ``bus_out_data[202]``  M6      91.920
   204    ``bus_out_data[203]``  M6      92.112
   205    ``bus_out_data[204]``  M6      92.368
   206    ``bus_out_data[205]``  M6      92.560
   207    ``bus_out_data[206]``  M6      92.752
   208    ``bus_out_data[207]``  M6      92.944
   209    ``bus_out_data[208]``  M6      93.200
   210    ``bus_out_data[209]``  M6      93.392
   211    ``bus_out_data[210]``  M6      93.584
   212    ``bus_out_data[211]``  M6      93.840
   213    ``bus_out_data[212]``  M6      94.032
   214    ``bus_out_data[213]``  M6      94.224
   215    ``bus_out_data[214]``  M6      94.416
   216    ``bus_out_data[215]``  M6      94.672
   217    ``bus_out_data[216]``  M6      94.864
   218    ``bus_out_data[217]``  M6      95.056
   219    ``bus_out_data[218]``  M6      95.248
   220    ``bus_out_data[219]``  M6      95.504
   221    ``bus_out_data[220]``  M6      95.696
   222    ``bus_out_data[221]``  M6      95.888
   223    ``bus_out_data[222]``  M6      96.144
   224    ``bus_out_data[223]``  M6      96.336
   225    ``bus_out_data[224]``  M6      96.528
   226    ``bus_out_data[225]``  M6      96.720
   227    ``bus_out_data[226]``  M6      96.976
   228    ``bus_out_data[227]``  M6      97.168
   229    ``bus_out_data[228]``  M6      97.360
   230    ``bus_out_data[229]``  M6      97.552
   231    ``bus_out_data[230]``  M6      97.808
   232    ``bus_out_data[231]``  M6      98.000
   233    ``bus_out_data[232]``  M6      98.192
   234    ``bus_out_data[233]``  M6      98.448
   235    ``bus_out_data[234]``  M6      98.640
   236    ``bus_out_data[235]``  M6      98.832
   237    ``bus_out_data[236]``  M6      99.024
   238    ``bus_out_data[237]``  M6      99.280
   239    ``bus_out_data[238]``  M6      99.472
   240    ``bus_out_data[239]``  M6      99.664
   241    ``bus_out_data[240]``  M6      99.856
   242    ``bus_out_data[241]``  M6     100.112
   243    ``bus_out_data[242]``  M6     100.304
   244    ``bus_out_data[243]``  M6     100.496
   245    ``bus_out_data[244]``  M6     100.752
   246    ``bus_out_data[245]``  M6     100.944
   247    ``bus_out_data[246]``  M6     101.136
   248    ``bus_out_data[247]``  M6     101.328
   249    ``bus_out_data[248]``  M6     101.584
   250    ``bus_out_data[249]``  M6     101.776
   251    ``bus_out_data[250]``  M6     101.968
   252    ``bus_out_data[251]``  M6     102.160
   253    ``bus_out_data[252]``  M6     102.416
   254    ``bus_out_data[253]``  M6     102.608
   255    ``bus_out_data[254]``  M6     102.800
   256    ``bus_out_data[255]``  M6     103.056
   257    ``bus_out_eof``        M6     103.248
   258    ``bus_out_sof``        M6     103.440
   259    ``bus_out_valid``      M6     103.632
   =====  =====================  =====  =======
