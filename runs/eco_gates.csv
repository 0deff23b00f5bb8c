gate,cell,spare,x_um,y_um,wanted_x_um,wanted_y_um,nets
driver of eco_out1,BUFx4f_ASAP7_75t_L,eco_cell_drive0,57.822,115.386,,,A=eco_eco_out1 Y=eco_drive_eco_out1
driver of eco_out2,BUFx4f_ASAP7_75t_L,eco_cell_drive1,57.822,115.386,,,A=eco_eco_out2 Y=eco_drive_eco_out2
driver of eco_out3,BUFx4f_ASAP7_75t_L,eco_cell_drive2,57.957,115.213,,,A=eco_eco_out3 Y=eco_drive_eco_out3
driver of eco_out4,BUFx4f_ASAP7_75t_L,eco_cell_drive3,57.957,115.213,,,A=eco_eco_out4 Y=eco_drive_eco_out4
driver of eco_out5,BUFx4f_ASAP7_75t_L,eco_cell_drive4,52.036,111.976,,,A=eco_eco_out5 Y=eco_drive_eco_out5
driver of eco_out8,BUFx4f_ASAP7_75t_L,eco_cell_drive5,56.515,115.869,,,A=eco_eco_out8 Y=eco_drive_eco_out8
driver of eco_out9,BUFx4f_ASAP7_75t_L,eco_cell_drive6,60.031,115.851,,,A=eco_eco_out9 Y=eco_drive_eco_out9
_269_,INVx1_ASAP7_75t_L,eco_cell__269_,66.003,121.609,66.0,121.61,A=_04903_ Y=eco__001_
_270_,INVx1_ASAP7_75t_L,eco_cell__270_,58.289,115.368,58.29,115.37,A=_21757_ Y=eco__002_
_271_,INVx1_ASAP7_75t_L,eco_cell__271_,51.438,124.42,51.44,124.42,A=_08283_ Y=eco__003_
_272_,NOR2x1_ASAP7_75t_L,eco_cell__272_,50.436,129.618,50.44,129.62,A=eco__003_ B=_08276_ Y=eco__004_
_273_,INVx1_ASAP7_75t_L,eco_cell__273_,51.151,122.503,51.15,122.5,A=_09220_ Y=eco__005_
_274_,INVx1_ASAP7_75t_L,eco_cell__274_,68.205,114.919,68.2,114.92,A=_08758_ Y=eco__006_
_275_,NAND2x1_ASAP7_75t_L,eco_cell__275_,64.856,112.757,64.86,112.76,A=_04905_ B=_04904_ Y=eco__007_
_276_,NOR2x1_ASAP7_75t_L,eco_cell__276_,57.754,112.564,57.75,112.56,A=_04914_ B=_04908_ Y=eco__008_
_277_,NOR2x1_ASAP7_75t_L,eco_cell__277_,60.332,112.95,60.33,112.95,A=eco__007_ B=eco__008_ Y=eco__009_
_278_,NAND2x1_ASAP7_75t_L,eco_cell__278_,58.723,113.602,58.72,113.6,A=_04907_ B=eco__009_ Y=eco__010_
_279_,NOR2x1_ASAP7_75t_L,eco_cell__279_,59.78,114.412,59.78,114.41,A=eco__010_ B=_04909_ Y=eco__011_
_280_,NOR2x1_ASAP7_75t_L,eco_cell__280_,58.432,115.931,58.43,115.93,A=_04873_ B=_04912_ Y=eco__012_
_281_,NAND2x1_ASAP7_75t_L,eco_cell__281_,66.638,115.102,66.64,115.1,A=eco__011_ B=eco__012_ Y=eco__013_
_282_,INVx1_ASAP7_75t_L,eco_cell__282_,59.479,114.526,59.48,114.53,A=_04909_ Y=eco__014_
_283_,NOR2x1_ASAP7_75t_L,eco_cell__283_,60.758,114.521,60.76,114.52,A=eco__010_ B=eco__014_ Y=eco__015_
_284_,NOR2x1_ASAP7_75t_L,eco_cell__284_,58.374,116.014,58.37,116.01,A=_04874_ B=_04910_ Y=eco__016_
_285_,NAND2x1_ASAP7_75t_L,eco_cell__285_,66.523,114.999,66.52,115.0,A=eco__015_ B=eco__016_ Y=eco__017_
_286_,NAND2x1_ASAP7_75t_L,eco_cell__286_,67.217,114.874,67.22,114.87,A=eco__013_ B=eco__017_ Y=eco__018_
_287_,NOR2x1_ASAP7_75t_L,eco_cell__287_,67.313,115.087,67.31,115.09,A=eco__006_ B=eco__018_ Y=eco__019_
_288_,INVx1_ASAP7_75t_L,eco_cell__288_,67.812,114.922,67.81,114.92,A=eco__019_ Y=eco__020_
_289_,OAI22xp5_ASAP7_75t_L,eco_cell__289_,67.884,114.802,67.88,114.8,A1=eco__020_ A2=_00149_ B1=_00211_ B2=eco__017_ Y=eco__021_
_290_,OAI22xp5_ASAP7_75t_L,eco_cell__290_,68.07,114.939,68.07,114.94,A1=_00179_ A2=_08758_ B1=_00243_ B2=eco__013_ Y=eco__022_
_291_,NOR2x1_ASAP7_75t_L,eco_cell__291_,69.0,114.625,69.0,114.63,A=eco__021_ B=eco__022_ Y=eco__023_
_292_,OAI22xp5_ASAP7_75t_L,eco_cell__292_,52.08,122.888,52.08,122.89,A1=_00510_ A2=eco__004_ B1=eco__005_ B2=_08283_ Y=eco__024_
_293_,NOR2x1_ASAP7_75t_L,eco_cell__293_,55.951,121.191,55.95,121.19,A=eco__024_ B=_09205_ Y=eco__025_
_294_,INVx1_ASAP7_75t_L,eco_cell__294_,54.719,117.236,54.72,117.24,A=_04872_ Y=eco__026_
_295_,NOR2x1_ASAP7_75t_L,eco_cell__295_,55.804,111.002,55.8,111.0,A=_04969_ B=_09000_ Y=eco__027_
_296_,INVx1_ASAP7_75t_L,eco_cell__296_,57.755,113.274,57.76,113.27,A=eco__027_ Y=eco__028_
_297_,NOR2x1_ASAP7_75t_L,eco_cell__297_,59.547,114.536,59.55,114.54,A=eco__014_ B=eco__028_ Y=eco__029_
_298_,NOR2x1_ASAP7_75t_L,eco_cell__298_,58.519,115.41,58.52,115.41,A=_04873_ B=eco__029_ Y=eco__030_
_299_,OAI22xp5_ASAP7_75t_L,eco_cell__299_,67.853,114.952,67.85,114.95,A1=_00200_ A2=_08758_ B1=_00264_ B2=eco__013_ Y=eco__031_
_300_,NAND2x1_ASAP7_75t_L,eco_cell__300_,56.037,116.162,56.04,116.16,A=_04874_ B=eco__026_ Y=eco__032_
_301_,NOR2x1_ASAP7_75t_L,eco_cell__301_,55.343,116.783,55.34,116.78,A=eco__032_ B=_04922_ Y=eco__033_
_302_,NAND2x1_ASAP7_75t_L,eco_cell__302_,55.427,116.351,55.43,116.35,A=eco__033_ B=_04870_ Y=eco__034_
_303_,NAND2x1_ASAP7_75t_L,eco_cell__303_,68.808,114.882,68.81,114.88,A=_00183_ B=eco__006_ Y=eco__035_
_304_,NAND2x1_ASAP7_75t_L,eco_cell__304_,56.151,117.076,56.15,117.08,A=eco__026_ B=eco__034_ Y=eco__036_
_305_,NAND2x1_ASAP7_75t_L,eco_cell__305_,51.949,117.782,51.95,117.78,A=_08304_ B=_11647_ Y=eco__037_
_306_,OAI22xp5_ASAP7_75t_L,eco_cell__306_,68.063,114.735,68.06,114.73,A1=eco__020_ A2=_00146_ B1=_00208_ B2=eco__017_ Y=eco__038_
_307_,OAI22xp5_ASAP7_75t_L,eco_cell__307_,68.206,114.958,68.21,114.96,A1=_00176_ A2=_08758_ B1=_00240_ B2=eco__013_ Y=eco__039_
_308_,NOR2x1_ASAP7_75t_L,eco_cell__308_,70.131,113.958,70.13,113.96,A=eco__038_ B=eco__039_ Y=eco__040_
_309_,INVx1_ASAP7_75t_L,eco_cell__309_,54.49,117.21,54.49,117.21,A=_04918_ Y=eco__041_
_310_,NAND2x1_ASAP7_75t_L,eco_cell__310_,54.777,117.252,54.78,117.25,A=_04922_ B=eco__041_ Y=eco__042_
_311_,NOR2x1_ASAP7_75t_L,eco_cell__311_,54.476,117.994,54.48,117.99,A=eco__037_ B=eco__042_ Y=eco__043_
_312_,OAI22xp5_ASAP7_75t_L,eco_cell__312_,58.604,120.445,58.6,120.45,A1=eco__025_ A2=_04920_ B1=eco__036_ B2=eco__043_ Y=eco__044_
_313_,INVx1_ASAP7_75t_L,eco_cell__313_,59.862,120.828,59.86,120.83,A=_04920_ Y=eco__045_
_314_,NOR2x1_ASAP7_75t_L,eco_cell__314_,53.295,119.569,53.29,119.57,A=_08274_ B=_08270_ Y=eco__046_
_315_,OAI22xp5_ASAP7_75t_L,eco_cell__315_,67.674,114.874,67.67,114.87,A1=eco__017_ A2=_00232_ B1=_00168_ B2=eco__020_ Y=eco__047_
_316_,INVx1_ASAP7_75t_L,eco_cell__316_,55.471,117.329,55.47,117.33,A=_04871_ Y=eco__048_
_317_,NAND2x1_ASAP7_75t_L,eco_cell__317_,55.033,117.173,55.03,117.17,A=_04918_ B=_04924_ Y=eco__049_
_318_,INVx1_ASAP7_75t_L,eco_cell__318_,54.01,117.809,54.01,117.81,A=eco__037_ Y=eco__050_
_319_,INVx1_ASAP7_75t_L,eco_cell__319_,52.329,112.547,52.33,112.55,A=_08100_ Y=eco__051_
_320_,NAND2x1_ASAP7_75t_L,eco_cell__320_,52.861,112.44,52.86,112.44,A=eco__051_ B=_08127_ Y=eco__052_
_321_,NOR2x1_ASAP7_75t_L,eco_cell__321_,53.371,112.465,53.37,112.46,A=eco__052_ B=_08107_ Y=eco__053_
_322_,NOR2x1_ASAP7_75t_L,eco_cell__322_,59.833,119.233,59.83,119.23,A=_04920_ B=eco__012_ Y=eco__054_
_323_,NAND2x1_ASAP7_75t_L,eco_cell__323_,56.845,116.273,56.84,116.27,A=_04873_ B=eco__048_ Y=eco__055_
_324_,NOR2x1_ASAP7_75t_L,eco_cell__324_,57.959,116.548,57.96,116.55,A=eco__055_ B=_04924_ Y=eco__056_
_325_,AOI22xp5_ASAP7_75t_L,eco_cell__325_,65.726,115.164,65.73,115.16,A1=eco__013_ A2=eco__030_ B1=_04869_ B2=eco__056_ Y=eco__057_
_326_,NAND2x1_ASAP7_75t_L,eco_cell__326_,59.595,116.21,59.59,116.21,A=eco__057_ B=_21754_ Y=eco__058_
_327_,INVx1_ASAP7_75t_L,eco_cell__327_,60.837,117.673,60.84,117.67,A=eco__058_ Y=eco__059_
_328_,NOR2x1_ASAP7_75t_L,eco_cell__328_,54.047,117.032,54.05,117.03,A=eco__042_ B=_04919_ Y=eco__060_
_329_,INVx1_ASAP7_75t_L,eco_cell__329_,54.763,117.061,54.76,117.06,A=eco__060_ Y=eco__061_
_330_,NOR2x1_ASAP7_75t_L,eco_cell__330_,60.882,119.291,60.88,119.29,A=eco__045_ B=eco__016_ Y=eco__062_
_331_,NOR2x1_ASAP7_75t_L,eco_cell__331_,54.197,117.026,54.2,117.03,A=eco__049_ B=_04919_ Y=eco__063_
_332_,INVx1_ASAP7_75t_L,eco_cell__332_,55.133,117.086,55.13,117.09,A=eco__063_ Y=eco__064_
_333_,NAND2x1_ASAP7_75t_L,eco_cell__333_,56.591,117.209,56.59,117.21,A=eco__048_ B=eco__064_ Y=eco__065_
_334_,NAND2x1_ASAP7_75t_L,eco_cell__334_,55.981,117.136,55.98,117.14,A=eco__026_ B=eco__061_ Y=eco__066_
_335_,AOI22xp5_ASAP7_75t_L,eco_cell__335_,58.556,118.147,58.56,118.15,A1=eco__054_ A2=eco__065_ B1=eco__062_ B2=eco__066_ Y=eco__067_
_336_,NAND2x1_ASAP7_75t_L,eco_cell__336_,65.41,114.011,65.41,114.01,A=_08135_ B=_04900_ Y=eco__068_
_337_,NOR2x1_ASAP7_75t_L,eco_cell__337_,59.442,117.775,59.44,117.77,A=eco__068_ B=eco__067_ Y=eco__069_
_338_,NAND2x1_ASAP7_75t_L,eco_cell__338_,58.486,119.31,58.49,119.31,A=eco__046_ B=eco__069_ Y=eco__070_
_339_,OAI22xp5_ASAP7_75t_L,eco_cell__339_,64.838,114.822,64.84,114.82,A1=_04909_ A2=eco__018_ B1=eco__014_ B2=eco__017_ Y=eco__071_
_340_,INVx1_ASAP7_75t_L,eco_cell__340_,57.921,115.522,57.92,115.52,A=_00258_ Y=eco__072_
_341_,INVx1_ASAP7_75t_L,eco_cell__341_,61.897,115.062,61.9,115.06,A=eco__071_ Y=eco__073_
_342_,INVx1_ASAP7_75t_L,eco_cell__342_,57.93,115.638,57.93,115.64,A=_00226_ Y=eco__074_
_343_,OAI22xp5_ASAP7_75t_L,eco_cell__343_,61.603,115.002,61.6,115.0,A1=eco__071_ A2=eco__072_ B1=eco__073_ B2=eco__074_ Y=eco__075_
_344_,INVx1_ASAP7_75t_L,eco_cell__344_,62.39,114.394,62.39,114.39,A=eco__075_ Y=eco__076_
_345_,NAND2x1_ASAP7_75t_L,eco_cell__345_,66.175,114.739,66.17,114.74,A=eco__076_ B=eco__018_ Y=eco__077_
_346_,NOR2x1_ASAP7_75t_L,eco_cell__346_,64.426,122.088,64.43,122.09,A=eco__001_ B=eco__070_ Y=eco_eco_out41
_347_,AOI22xp5_ASAP7_75t_L,eco_cell__347_,63.918,123.261,63.92,123.26,A1=_04903_ A2=eco__044_ B1=_04920_ B2=eco_eco_out41 Y=eco_eco_out11
_348_,NAND2x1_ASAP7_75t_L,eco_cell__348_,59.959,118.193,59.96,118.19,A=_09202_ B=eco__070_ Y=eco_eco_out4
_349_,INVx1_ASAP7_75t_L,eco_cell__349_,58.625,116.206,58.62,116.21,A=eco_eco_out4 Y=eco_eco_out3
_350_,OAI22xp5_ASAP7_75t_L,eco_cell__350_,68.25,114.934,68.25,114.93,A1=_00185_ A2=_08758_ B1=_00249_ B2=eco__013_ Y=eco__078_
_351_,INVx1_ASAP7_75t_L,eco_cell__351_,56.577,116.307,56.58,116.31,A=eco__034_ Y=eco__079_
_352_,NOR2x1_ASAP7_75t_L,eco_cell__352_,68.721,115.038,68.72,115.04,A=eco__047_ B=eco__031_ Y=eco__080_
_353_,OAI22xp5_ASAP7_75t_L,eco_cell__353_,62.151,115.13,62.15,115.13,A1=eco__071_ A2=_00261_ B1=eco__073_ B2=_00229_ Y=eco__081_
_354_,INVx1_ASAP7_75t_L,eco_cell__354_,65.943,115.336,65.94,115.34,A=eco__081_ Y=eco__082_
_355_,INVx1_ASAP7_75t_L,eco_cell__355_,67.035,114.984,67.04,114.98,A=eco__018_ Y=eco__083_
_356_,INVx1_ASAP7_75t_L,eco_cell__356_,73.086,115.278,73.09,115.28,A=_00197_ Y=eco__084_
_357_,OAI22xp5_ASAP7_75t_L,eco_cell__357_,68.281,115.255,68.28,115.25,A1=eco__084_ A2=eco__019_ B1=eco__006_ B2=eco__083_ Y=eco__085_
_358_,OAI22xp5_ASAP7_75t_L,eco_cell__358_,70.015,115.556,70.01,115.56,A1=eco__082_ A2=eco__083_ B1=_00165_ B2=eco__085_ Y=eco__086_
_359_,OAI22xp5_ASAP7_75t_L,eco_cell__359_,67.236,114.978,67.24,114.98,A1=eco__013_ A2=_00245_ B1=eco__017_ B2=_00213_ Y=eco__087_
_360_,NOR2x1_ASAP7_75t_L,eco_cell__360_,65.262,117.459,65.26,117.46,A=eco__001_ B=eco__019_ Y=eco_eco_out75
_361_,NAND2x1_ASAP7_75t_L,eco_cell__361_,56.113,112.592,56.11,112.59,A=eco__053_ B=_04908_ Y=eco__088_
_362_,OAI22xp5_ASAP7_75t_L,eco_cell__362_,68.127,114.741,68.13,114.74,A1=eco__017_ A2=_00217_ B1=_00155_ B2=eco__020_ Y=eco__089_
_363_,NOR2x1_ASAP7_75t_L,eco_cell__363_,70.196,113.843,70.2,113.84,A=eco__089_ B=eco__078_ Y=eco__090_
_364_,INVx1_ASAP7_75t_L,eco_cell__364_,57.866,116.097,57.87,116.1,A=_09119_ Y=eco__091_
_365_,NAND2x1_ASAP7_75t_L,eco_cell__365_,59.564,116.064,59.56,116.06,A=eco__056_ B=_04869_ Y=eco__092_
_366_,OAI22xp5_ASAP7_75t_L,eco_cell__366_,69.094,114.641,69.09,114.64,A1=eco__020_ A2=_00160_ B1=_08758_ B2=_00192_ Y=eco__093_
_367_,INVx1_ASAP7_75t_L,eco_cell__367_,68.361,114.733,68.36,114.73,A=eco__093_ Y=eco__094_
_368_,NAND2x1_ASAP7_75t_L,eco_cell__368_,57.697,117.239,57.7,117.24,A=eco__048_ B=eco__092_ Y=eco__095_
_369_,NOR2x1_ASAP7_75t_L,eco_cell__369_,54.775,118.008,54.78,118.01,A=eco__049_ B=eco__037_ Y=eco__096_
_370_,OAI22xp5_ASAP7_75t_L,eco_cell__370_,59.462,120.603,59.46,120.6,A1=eco__095_ A2=eco__096_ B1=eco__025_ B2=eco__045_ Y=eco__097_
_371_,OAI22xp5_ASAP7_75t_L,eco_cell__371_,68.229,114.945,68.23,114.94,A1=_00180_ A2=_08758_ B1=_00244_ B2=eco__013_ Y=eco__098_
_372_,OAI22xp5_ASAP7_75t_L,eco_cell__372_,68.115,114.734,68.11,114.73,A1=eco__020_ A2=_00150_ B1=_00212_ B2=eco__017_ Y=eco__099_
_373_,NOR2x1_ASAP7_75t_L,eco_cell__373_,70.194,114.223,70.19,114.22,A=eco__098_ B=eco__099_ Y=eco__100_
_374_,AOI22xp5_ASAP7_75t_L,eco_cell__374_,64.718,123.558,64.72,123.56,A1=_04903_ A2=eco__097_ B1=eco__045_ B2=eco_eco_out41 Y=eco_eco_out14
_375_,NAND2x1_ASAP7_75t_L,eco_cell__375_,77.278,112.311,77.28,112.31,A=_00192_ B=_00191_ Y=eco__101_
_376_,NAND2x1_ASAP7_75t_L,eco_cell__376_,76.326,112.353,76.33,112.35,A=_00194_ B=_00193_ Y=eco__102_
_377_,INVx1_ASAP7_75t_L,eco_cell__377_,75.248,112.259,75.25,112.26,A=eco__101_ Y=eco__103_
_378_,NOR2x1_ASAP7_75t_L,eco_cell__378_,77.185,112.342,77.18,112.34,A=_00192_ B=_00191_ Y=eco__104_
_379_,OAI22xp5_ASAP7_75t_L,eco_cell__379_,75.17,112.38,75.17,112.38,A1=eco__103_ A2=_00194_ B1=eco__104_ B2=_00193_ Y=eco__105_
_380_,INVx1_ASAP7_75t_L,eco_cell__380_,67.123,112.452,67.12,112.45,A=eco__105_ Y=eco__106_
_381_,NOR2x1_ASAP7_75t_L,eco_cell__381_,72.414,112.272,72.41,112.27,A=eco__101_ B=eco__102_ Y=eco__107_
_382_,XOR2xp5_ASAP7_75t_L,eco_cell__382_,59.948,112.292,59.95,112.29,A=_04363_ B=eco__107_ Y=eco__108_
_383_,OAI22xp5_ASAP7_75t_L,eco_cell__383_,67.826,114.748,67.83,114.75,A1=eco__020_ A2=_00145_ B1=_00207_ B2=eco__017_ Y=eco__109_
_384_,OAI22xp5_ASAP7_75t_L,eco_cell__384_,67.917,114.947,67.92,114.95,A1=eco__013_ A2=_00239_ B1=_08758_ B2=_00175_ Y=eco__110_
_385_,NOR2x1_ASAP7_75t_L,eco_cell__385_,69.91,114.121,69.91,114.12,A=eco__109_ B=eco__110_ Y=eco__111_
_386_,INVx1_ASAP7_75t_L,eco_cell__386_,58.333,112.36,58.33,112.36,A=_04364_ Y=eco__112_
_387_,NOR2x1_ASAP7_75t_L,eco_cell__387_,72.599,112.314,72.6,112.31,A=eco__104_ B=eco__102_ Y=eco__113_
_388_,XOR2xp5_ASAP7_75t_L,eco_cell__388_,61.675,112.332,61.67,112.33,A=eco__112_ B=eco__113_ Y=eco__114_
_389_,NAND2x1_ASAP7_75t_L,eco_cell__389_,57.972,111.96,57.97,111.96,A=eco__114_ B=_20752_ Y=eco__115_
_390_,NOR2x1_ASAP7_75t_L,eco_cell__390_,59.396,112.126,59.4,112.13,A=eco__108_ B=eco__115_ Y=eco__116_
_391_,NAND2x1_ASAP7_75t_L,eco_cell__391_,77.295,112.346,77.3,112.35,A=_00192_ B=_00194_ Y=eco__117_
_392_,NOR2x1_ASAP7_75t_L,eco_cell__392_,74.827,112.553,74.83,112.55,A=eco__117_ B=_00193_ Y=eco__118_
_393_,INVx1_ASAP7_75t_L,eco_cell__393_,58.671,113.041,58.67,113.04,A=_04366_ Y=eco__119_
_394_,XOR2xp5_ASAP7_75t_L,eco_cell__394_,63.163,112.896,63.16,112.9,A=eco__119_ B=eco__118_ Y=eco__120_
_395_,INVx1_ASAP7_75t_L,eco_cell__395_,63.057,112.594,63.06,112.59,A=eco__120_ Y=eco__121_
_396_,INVx1_ASAP7_75t_L,eco_cell__396_,60.504,112.689,60.5,112.69,A=_04365_ Y=eco__122_
_397_,NAND2x1_ASAP7_75t_L,eco_cell__397_,64.967,112.678,64.97,112.68,A=eco__122_ B=eco__105_ Y=eco__123_
_398_,INVx1_ASAP7_75t_L,eco_cell__398_,53.876,112.88,53.88,112.88,A=_08125_ Y=eco__124_
_399_,NOR2x1_ASAP7_75t_L,eco_cell__399_,55.413,112.688,55.41,112.69,A=eco__088_ B=_08104_ Y=eco__125_
_400_,NOR2x1_ASAP7_75t_L,eco_cell__400_,58.521,113.1,58.52,113.1,A=eco__119_ B=eco__125_ Y=eco__126_
_401_,NOR2x1_ASAP7_75t_L,eco_cell__401_,55.193,113.044,55.19,113.04,A=_08097_ B=eco__126_ Y=eco__127_
_402_,NOR2x1_ASAP7_75t_L,eco_cell__402_,54.904,113.217,54.9,113.22,A=eco__124_ B=eco__127_ Y=eco__128_
_403_,NAND2x1_ASAP7_75t_L,eco_cell__403_,60.691,112.526,60.69,112.53,A=eco__106_ B=_04365_ Y=eco__129_
_404_,OAI22xp5_ASAP7_75t_L,eco_cell__404_,62.534,112.569,62.53,112.57,A1=eco__121_ A2=eco__123_ B1=eco__120_ B2=eco__129_ Y=eco__130_
_405_,NAND2x1_ASAP7_75t_L,eco_cell__405_,59.859,112.216,59.86,112.22,A=eco__116_ B=eco__130_ Y=eco__131_
_406_,INVx1_ASAP7_75t_L,eco_cell__406_,57.442,111.998,57.44,112.0,A=eco__131_ Y=eco_eco_out76
_407_,NAND2x1_ASAP7_75t_L,eco_cell__407_,56.732,113.769,56.73,113.77,A=_04927_ B=_04907_ Y=eco__132_
_408_,INVx1_ASAP7_75t_L,eco_cell__408_,56.376,113.392,56.38,113.39,A=eco__132_ Y=eco__133_
_409_,OAI22xp5_ASAP7_75t_L,eco_cell__409_,58.282,114.978,58.28,114.98,A1=_04874_ A2=_04909_ B1=eco__014_ B2=_04873_ Y=eco__134_
_410_,OAI22xp5_ASAP7_75t_L,eco_cell__410_,68.978,114.689,68.98,114.69,A1=_00191_ A2=_08758_ B1=_00159_ B2=eco__020_ Y=eco__135_
_411_,NAND2x1_ASAP7_75t_L,eco_cell__411_,67.756,114.883,67.76,114.88,A=eco__018_ B=_08758_ Y=eco__136_
_412_,OAI22xp5_ASAP7_75t_L,eco_cell__412_,61.508,115.031,61.51,115.03,A1=eco__071_ A2=_00255_ B1=eco__073_ B2=_00223_ Y=eco__137_
_413_,AOI22xp5_ASAP7_75t_L,eco_cell__413_,66.594,114.822,66.59,114.82,A1=eco__135_ A2=eco__136_ B1=eco__137_ B2=eco__018_ Y=eco__138_
_414_,OAI22xp5_ASAP7_75t_L,eco_cell__414_,67.947,114.904,67.95,114.9,A1=_00187_ A2=_08758_ B1=_00251_ B2=eco__013_ Y=eco__139_
_415_,NOR2x1_ASAP7_75t_L,eco_cell__415_,55.836,113.769,55.84,113.77,A=eco__134_ B=eco__128_ Y=eco__140_
_416_,NAND2x1_ASAP7_75t_L,eco_cell__416_,56.069,113.031,56.07,113.03,A=eco__133_ B=_08137_ Y=eco__141_
_417_,NOR2x1_ASAP7_75t_L,eco_cell__417_,54.402,113.13,54.4,113.13,A=eco__141_ B=eco__140_ Y=eco_eco_out0
_418_,NAND2x1_ASAP7_75t_L,eco_cell__418_,64.491,120.259,64.49,120.26,A=_04903_ B=_20741_ Y=eco_eco_out6
_419_,INVx1_ASAP7_75t_L,eco_cell__419_,56.537,115.212,56.54,115.21,A=eco_eco_out6 Y=eco_eco_out5
_420_,NAND2x1_ASAP7_75t_L,eco_cell__420_,58.789,115.912,58.79,115.91,A=eco__091_ B=eco__092_ Y=eco_eco_out8
_421_,NAND2x1_ASAP7_75t_L,eco_cell__421_,58.23,118.378,58.23,118.38,A=_09324_ B=eco__070_ Y=eco_eco_out1
_422_,INVx1_ASAP7_75t_L,eco_cell__422_,58.561,120.764,58.56,120.76,A=eco__025_ Y=eco__142_
_423_,OAI22xp5_ASAP7_75t_L,eco_cell__423_,59.605,120.737,59.6,120.74,A1=_04920_ A2=eco__025_ B1=eco__045_ B2=eco__142_ Y=eco__143_
_424_,INVx1_ASAP7_75t_L,eco_cell__424_,55.488,112.305,55.49,112.3,A=_08518_ Y=eco__144_
_425_,NOR2x1_ASAP7_75t_L,eco_cell__425_,57.401,112.429,57.4,112.43,A=eco__144_ B=_04363_ Y=eco__145_
_426_,NAND2x1_ASAP7_75t_L,eco_cell__426_,59.502,112.608,59.5,112.61,A=eco__145_ B=eco__112_ Y=eco__146_
_427_,NOR2x1_ASAP7_75t_L,eco_cell__427_,59.785,113.036,59.79,113.04,A=eco__146_ B=_04365_ Y=eco__147_
_428_,INVx1_ASAP7_75t_L,eco_cell__428_,58.124,115.198,58.12,115.2,A=_00256_ Y=eco__148_
_429_,INVx1_ASAP7_75t_L,eco_cell__429_,57.869,115.184,57.87,115.18,A=_00224_ Y=eco__149_
_430_,OAI22xp5_ASAP7_75t_L,eco_cell__430_,62.021,114.987,62.02,114.99,A1=eco__071_ A2=eco__148_ B1=eco__073_ B2=eco__149_ Y=eco__150_
_431_,INVx1_ASAP7_75t_L,eco_cell__431_,63.026,114.515,63.03,114.52,A=eco__150_ Y=eco__151_
_432_,NAND2x1_ASAP7_75t_L,eco_cell__432_,62.744,114.573,62.74,114.57,A=eco__151_ B=eco__137_ Y=eco__152_
_433_,OAI22xp5_ASAP7_75t_L,eco_cell__433_,61.621,115.173,61.62,115.17,A1=eco__071_ A2=_00257_ B1=eco__073_ B2=_00225_ Y=eco__153_
_434_,NAND2x1_ASAP7_75t_L,eco_cell__434_,62.806,114.508,62.81,114.51,A=eco__153_ B=eco__152_ Y=eco__154_
_435_,NOR2x1_ASAP7_75t_L,eco_cell__435_,62.552,114.234,62.55,114.23,A=eco__154_ B=eco__076_ Y=eco__155_
_436_,NAND2x1_ASAP7_75t_L,eco_cell__436_,61.332,115.272,61.33,115.27,A=_04910_ B=eco__071_ Y=eco__156_
_437_,NAND2x1_ASAP7_75t_L,eco_cell__437_,60.721,115.182,60.72,115.18,A=_04912_ B=eco__073_ Y=eco__157_
_438_,NOR2x1_ASAP7_75t_L,eco_cell__438_,62.612,114.234,62.61,114.23,A=eco__150_ B=eco__147_ Y=eco__158_
_439_,NAND2x1_ASAP7_75t_L,eco_cell__439_,61.631,114.028,61.63,114.03,A=eco__158_ B=eco__155_ Y=eco__159_
_440_,AOI22xp5_ASAP7_75t_L,eco_cell__440_,60.282,113.956,60.28,113.96,A1=eco__119_ A2=eco__159_ B1=eco__157_ B2=eco__156_ Y=eco__160_
_441_,NAND2x1_ASAP7_75t_L,eco_cell__441_,62.695,114.227,62.7,114.23,A=eco__147_ B=eco__150_ Y=eco__161_
_442_,NOR2x1_ASAP7_75t_L,eco_cell__442_,62.54,114.473,62.54,114.47,A=eco__137_ B=eco__151_ Y=eco__162_
_443_,NAND2x1_ASAP7_75t_L,eco_cell__443_,57.187,112.569,57.19,112.57,A=eco__144_ B=_04363_ Y=eco__163_
_444_,NAND2x1_ASAP7_75t_L,eco_cell__444_,60.501,113.733,60.5,113.73,A=eco__162_ B=eco__163_ Y=eco__164_
_445_,INVx1_ASAP7_75t_L,eco_cell__445_,52.857,120.046,52.86,120.05,A=_08280_ Y=eco__165_
_446_,NOR2x1_ASAP7_75t_L,eco_cell__446_,52.804,120.308,52.8,120.31,A=eco__165_ B=_04921_ Y=eco__166_
_447_,NOR2x1_ASAP7_75t_L,eco_cell__447_,59.589,112.694,59.59,112.69,A=eco__112_ B=eco__145_ Y=eco__167_
_448_,NAND2x1_ASAP7_75t_L,eco_cell__448_,61.513,113.904,61.51,113.9,A=eco__167_ B=eco__075_ Y=eco__168_
_449_,NOR2x1_ASAP7_75t_L,eco_cell__449_,62.038,113.208,62.04,113.21,A=eco__168_ B=eco__122_ Y=eco__169_
_450_,AOI22xp5_ASAP7_75t_L,eco_cell__450_,61.526,113.842,61.53,113.84,A1=eco__155_ A2=eco__161_ B1=eco__164_ B2=eco__169_ Y=eco__170_
_451_,INVx1_ASAP7_75t_L,eco_cell__451_,61.682,114.179,61.68,114.18,A=eco__162_ Y=eco__171_
_452_,OAI22xp5_ASAP7_75t_L,eco_cell__452_,62.591,114.388,62.59,114.39,A1=eco__075_ A2=eco__171_ B1=eco__076_ B2=eco__152_ Y=eco__172_
_453_,NAND2x1_ASAP7_75t_L,eco_cell__453_,62.493,114.035,62.49,114.03,A=eco__172_ B=eco__154_ Y=eco__173_
_454_,NOR2x1_ASAP7_75t_L,eco_cell__454_,62.041,113.121,62.04,113.12,A=eco__173_ B=eco__122_ Y=eco__174_
_455_,NAND2x1_ASAP7_75t_L,eco_cell__455_,60.267,113.096,60.27,113.1,A=eco__174_ B=eco__146_ Y=eco__175_
_456_,NAND2x1_ASAP7_75t_L,eco_cell__456_,59.91,113.704,59.91,113.7,A=eco__170_ B=eco__175_ Y=eco__176_
_457_,NAND2x1_ASAP7_75t_L,eco_cell__457_,58.028,114.227,58.03,114.23,A=eco__160_ B=eco__176_ Y=eco_eco_out74
_458_,OAI22xp5_ASAP7_75t_L,eco_cell__458_,69.033,114.684,69.03,114.68,A1=eco__020_ A2=_00161_ B1=_08758_ B2=_00193_ Y=eco__177_
_459_,AOI22xp5_ASAP7_75t_L,eco_cell__459_,66.894,114.876,66.89,114.88,A1=eco__177_ A2=eco__136_ B1=eco__153_ B2=eco__018_ Y=eco__178_
_460_,INVx1_ASAP7_75t_L,eco_cell__460_,76.458,115.218,76.46,115.22,A=eco__178_ Y=eco_eco_out63
_461_,OAI22xp5_ASAP7_75t_L,eco_cell__461_,68.341,114.89,68.34,114.89,A1=eco__013_ A2=_00238_ B1=_08758_ B2=_00174_ Y=eco__179_
_462_,OAI22xp5_ASAP7_75t_L,eco_cell__462_,68.166,114.765,68.17,114.76,A1=eco__020_ A2=_00144_ B1=_00206_ B2=eco__017_ Y=eco__180_
_463_,NOR2x1_ASAP7_75t_L,eco_cell__463_,70.152,114.375,70.15,114.37,A=eco__179_ B=eco__180_ Y=eco__181_
_464_,INVx1_ASAP7_75t_L,eco_cell__464_,74.091,113.482,74.09,113.48,A=eco__181_ Y=eco_eco_out46
_465_,OAI22xp5_ASAP7_75t_L,eco_cell__465_,68.024,114.779,68.02,114.78,A1=eco__017_ A2=_00203_ B1=_00141_ B2=eco__020_ Y=eco__182_
_466_,OAI22xp5_ASAP7_75t_L,eco_cell__466_,68.15,114.928,68.15,114.93,A1=_00171_ A2=_08758_ B1=_00235_ B2=eco__013_ Y=eco__183_
_467_,NOR2x1_ASAP7_75t_L,eco_cell__467_,68.96,114.558,68.96,114.56,A=eco__182_ B=eco__183_ Y=eco__184_
_468_,INVx1_ASAP7_75t_L,eco_cell__468_,70.849,113.979,70.85,113.98,A=eco__184_ Y=eco_eco_out43
_469_,OAI22xp5_ASAP7_75t_L,eco_cell__469_,54.86,117.62,54.86,117.62,A1=_04918_ A2=eco__037_ B1=eco__041_ B2=eco__050_ Y=eco__185_
_470_,OAI22xp5_ASAP7_75t_L,eco_cell__470_,68.351,114.954,68.35,114.95,A1=_00173_ A2=_08758_ B1=_00237_ B2=eco__013_ Y=eco__186_
_471_,OAI22xp5_ASAP7_75t_L,eco_cell__471_,68.183,114.852,68.18,114.85,A1=eco__020_ A2=_00143_ B1=_00205_ B2=eco__017_ Y=eco__187_
_472_,NOR2x1_ASAP7_75t_L,eco_cell__472_,70.001,114.814,70.0,114.81,A=eco__186_ B=eco__187_ Y=eco__188_
_473_,INVx1_ASAP7_75t_L,eco_cell__473_,73.61,114.647,73.61,114.65,A=eco__188_ Y=eco_eco_out45
_474_,INVx1_ASAP7_75t_L,eco_cell__474_,74.382,113.001,74.38,113.0,A=eco__100_ Y=eco_eco_out52
_475_,INVx1_ASAP7_75t_L,eco_cell__475_,74.132,112.68,74.13,112.68,A=eco__111_ Y=eco_eco_out47
_476_,OAI22xp5_ASAP7_75t_L,eco_cell__476_,68.416,114.934,68.42,114.93,A1=eco__013_ A2=_00241_ B1=_08758_ B2=_00177_ Y=eco__189_
_477_,OAI22xp5_ASAP7_75t_L,eco_cell__477_,68.325,114.795,68.32,114.79,A1=eco__020_ A2=_00147_ B1=_00209_ B2=eco__017_ Y=eco__190_
_478_,NOR2x1_ASAP7_75t_L,eco_cell__478_,71.531,114.567,71.53,114.57,A=eco__190_ B=eco__189_ Y=eco__191_
_479_,INVx1_ASAP7_75t_L,eco_cell__479_,77.993,113.983,77.99,113.98,A=eco__191_ Y=eco_eco_out49
_480_,INVx1_ASAP7_75t_L,eco_cell__480_,71.193,114.148,71.19,114.15,A=eco__023_ Y=eco_eco_out51
_481_,OAI22xp5_ASAP7_75t_L,eco_cell__481_,68.423,114.986,68.42,114.99,A1=_00184_ A2=_08758_ B1=_00248_ B2=eco__013_ Y=eco__192_
_482_,OAI22xp5_ASAP7_75t_L,eco_cell__482_,68.258,114.863,68.26,114.86,A1=eco__020_ A2=_00154_ B1=_00216_ B2=eco__017_ Y=eco__193_
_483_,NOR2x1_ASAP7_75t_L,eco_cell__483_,70.708,114.993,70.71,114.99,A=eco__192_ B=eco__193_ Y=eco__194_
_484_,INVx1_ASAP7_75t_L,eco_cell__484_,75.584,115.141,75.58,115.14,A=eco__194_ Y=eco_eco_out56
_485_,INVx1_ASAP7_75t_L,eco_cell__485_,74.269,112.194,74.27,112.19,A=eco__040_ Y=eco_eco_out48
_486_,OAI22xp5_ASAP7_75t_L,eco_cell__486_,67.821,114.851,67.82,114.85,A1=eco__020_ A2=_00158_ B1=_00222_ B2=eco__017_ Y=eco__195_
_487_,OAI22xp5_ASAP7_75t_L,eco_cell__487_,68.079,114.952,68.08,114.95,A1=_00190_ A2=_08758_ B1=_00254_ B2=eco__013_ Y=eco__196_
_488_,NOR2x1_ASAP7_75t_L,eco_cell__488_,71.367,114.813,71.37,114.81,A=eco__195_ B=eco__196_ Y=eco__197_
_489_,INVx1_ASAP7_75t_L,eco_cell__489_,78.344,114.646,78.34,114.65,A=eco__197_ Y=eco_eco_out60
_490_,OAI22xp5_ASAP7_75t_L,eco_cell__490_,69.218,114.66,69.22,114.66,A1=eco__020_ A2=_00162_ B1=_08758_ B2=_00194_ Y=eco__198_
_491_,INVx1_ASAP7_75t_L,eco_cell__491_,71.89,114.68,71.89,114.68,A=eco__198_ Y=eco__199_
_492_,NAND2x1_ASAP7_75t_L,eco_cell__492_,74.858,114.723,74.86,114.72,A=eco__199_ B=eco__077_ Y=eco_eco_out64
_493_,NOR2x1_ASAP7_75t_L,eco_cell__493_,58.895,114.431,58.9,114.43,A=_04909_ B=eco__028_ Y=eco__200_
_494_,INVx1_ASAP7_75t_L,eco_cell__494_,76.632,114.651,76.63,114.65,A=eco__138_ Y=eco_eco_out61
_495_,OAI22xp5_ASAP7_75t_L,eco_cell__495_,68.428,114.893,68.43,114.89,A1=eco__013_ A2=_00242_ B1=_08758_ B2=_00178_ Y=eco__201_
_496_,OAI22xp5_ASAP7_75t_L,eco_cell__496_,68.292,114.792,68.29,114.79,A1=_00148_ A2=eco__020_ B1=_00210_ B2=eco__017_ Y=eco__202_
_497_,NOR2x1_ASAP7_75t_L,eco_cell__497_,70.605,114.657,70.6,114.66,A=eco__202_ B=eco__201_ Y=eco__203_
_498_,INVx1_ASAP7_75t_L,eco_cell__498_,75.235,114.299,75.24,114.3,A=eco__203_ Y=eco_eco_out50
_499_,OAI22xp5_ASAP7_75t_L,eco_cell__499_,68.318,114.953,68.32,114.95,A1=_00182_ A2=_08758_ B1=_00246_ B2=eco__013_ Y=eco__204_
_500_,OAI22xp5_ASAP7_75t_L,eco_cell__500_,68.22,114.851,68.22,114.85,A1=eco__020_ A2=_00152_ B1=_00214_ B2=eco__017_ Y=eco__205_
_501_,NOR2x1_ASAP7_75t_L,eco_cell__501_,70.511,114.921,70.51,114.92,A=eco__204_ B=eco__205_ Y=eco__206_
_502_,INVx1_ASAP7_75t_L,eco_cell__502_,75.134,114.97,75.13,114.97,A=eco__206_ Y=eco_eco_out54
_503_,OAI22xp5_ASAP7_75t_L,eco_cell__503_,68.315,114.95,68.32,114.95,A1=_00172_ A2=_08758_ B1=_00236_ B2=eco__013_ Y=eco__207_
_504_,OAI22xp5_ASAP7_75t_L,eco_cell__504_,68.19,114.755,68.19,114.76,A1=eco__020_ A2=_00142_ B1=_00204_ B2=eco__017_ Y=eco__208_
_505_,NOR2x1_ASAP7_75t_L,eco_cell__505_,70.163,113.802,70.16,113.8,A=eco__207_ B=eco__208_ Y=eco__209_
_506_,INVx1_ASAP7_75t_L,eco_cell__506_,74.124,111.711,74.12,111.71,A=eco__209_ Y=eco_eco_out44
_507_,OAI22xp5_ASAP7_75t_L,eco_cell__507_,68.306,114.932,68.31,114.93,A1=_00186_ A2=_08758_ B1=_00250_ B2=eco__013_ Y=eco__210_
_508_,OAI22xp5_ASAP7_75t_L,eco_cell__508_,68.175,114.767,68.18,114.77,A1=eco__020_ A2=_00156_ B1=_00218_ B2=eco__017_ Y=eco__211_
_509_,NOR2x1_ASAP7_75t_L,eco_cell__509_,69.43,114.555,69.43,114.55,A=eco__210_ B=eco__211_ Y=eco__212_
_510_,INVx1_ASAP7_75t_L,eco_cell__510_,71.948,113.977,71.95,113.98,A=eco__212_ Y=eco_eco_out58
_511_,INVx1_ASAP7_75t_L,eco_cell__511_,67.62,114.949,67.62,114.95,A=eco__136_ Y=eco__213_
_512_,OAI22xp5_ASAP7_75t_L,eco_cell__512_,67.956,114.85,67.96,114.85,A1=eco__150_ A2=eco__083_ B1=eco__094_ B2=eco__213_ Y=eco_eco_out62
_513_,OAI22xp5_ASAP7_75t_L,eco_cell__513_,67.985,114.746,67.99,114.75,A1=eco__020_ A2=_00157_ B1=_00219_ B2=eco__017_ Y=eco__214_
_514_,NOR2x1_ASAP7_75t_L,eco_cell__514_,68.681,114.59,68.68,114.59,A=eco__139_ B=eco__214_ Y=eco__215_
_515_,INVx1_ASAP7_75t_L,eco_cell__515_,70.251,114.13,70.25,114.13,A=eco__215_ Y=eco_eco_out59
_516_,OAI22xp5_ASAP7_75t_L,eco_cell__516_,68.175,114.893,68.18,114.89,A1=_08758_ A2=_04916_ B1=eco__006_ B2=_00139_ Y=eco__216_
_517_,NOR2x1_ASAP7_75t_L,eco_cell__517_,66.932,114.851,66.93,114.85,A=eco__216_ B=eco__018_ Y=eco__217_
_518_,INVx1_ASAP7_75t_L,eco_cell__518_,68.269,114.53,68.27,114.53,A=eco__217_ Y=eco_eco_out73
_519_,NAND2x1_ASAP7_75t_L,eco_cell__519_,57.381,115.887,57.38,115.89,A=_21757_ B=eco__034_ Y=eco__218_
_520_,INVx1_ASAP7_75t_L,eco_cell__520_,68.425,115.388,68.43,115.39,A=_00195_ Y=eco__219_
_521_,NAND2x1_ASAP7_75t_L,eco_cell__521_,68.313,115.078,68.31,115.08,A=eco__006_ B=eco__219_ Y=eco__220_
_522_,NOR2x1_ASAP7_75t_L,eco_cell__522_,58.473,115.259,58.47,115.26,A=_04874_ B=eco__200_ Y=eco__221_
_523_,OAI22xp5_ASAP7_75t_L,eco_cell__523_,66.488,115.038,66.49,115.04,A1=eco__218_ A2=eco__221_ B1=eco__002_ B2=eco__017_ Y=eco__222_
_524_,NOR2x1_ASAP7_75t_L,eco_cell__524_,62.582,118.585,62.58,118.59,A=eco__222_ B=eco__001_ Y=eco_eco_out24
_525_,NOR2x1_ASAP7_75t_L,eco_cell__525_,61.973,119.769,61.97,119.77,A=eco__143_ B=eco__001_ Y=eco_eco_out39
_526_,INVx1_ASAP7_75t_L,eco_cell__526_,58.978,115.804,58.98,115.8,A=eco_eco_out8 Y=eco_eco_out9
_527_,OAI22xp5_ASAP7_75t_L,eco_cell__527_,58.692,115.842,58.69,115.84,A1=eco_eco_out9 A2=_00339_ B1=eco_eco_out8 B2=_00257_ Y=eco_eco_out79
_528_,OAI22xp5_ASAP7_75t_L,eco_cell__528_,59.111,115.944,59.11,115.94,A1=eco_eco_out9 A2=_00336_ B1=eco_eco_out8 B2=_00254_ Y=eco_eco_out77
_529_,NOR2x1_ASAP7_75t_L,eco_cell__529_,58.112,115.844,58.11,115.84,A=_09048_ B=eco__079_ Y=eco__223_
_530_,AOI22xp5_ASAP7_75t_L,eco_cell__530_,57.728,116.106,57.73,116.11,A1=eco__223_ A2=_04910_ B1=_04922_ B2=_09048_ Y=eco_eco_out18
_531_,INVx1_ASAP7_75t_L,eco_cell__531_,58.429,115.722,58.43,115.72,A=eco__223_ Y=eco__224_
_532_,OAI22xp5_ASAP7_75t_L,eco_cell__532_,58.23,115.746,58.23,115.75,A1=eco__223_ A2=_00298_ B1=eco__224_ B2=_00225_ Y=eco_eco_out33
_533_,OAI22xp5_ASAP7_75t_L,eco_cell__533_,58.578,115.797,58.58,115.8,A1=eco__223_ A2=_00295_ B1=eco__224_ B2=_00222_ Y=eco_eco_out19
_534_,OAI22xp5_ASAP7_75t_L,eco_cell__534_,58.241,116.041,58.24,116.04,A1=_04912_ A2=_09119_ B1=eco_eco_out9 B2=_04924_ Y=eco_eco_out12
_535_,INVx1_ASAP7_75t_L,eco_cell__535_,55.899,120.386,55.9,120.39,A=eco_eco_out14 Y=eco_eco_out13
_536_,INVx1_ASAP7_75t_L,eco_cell__536_,55.866,120.107,55.87,120.11,A=eco_eco_out11 Y=eco_eco_out10
_537_,OAI22xp5_ASAP7_75t_L,eco_cell__537_,59.224,115.751,59.22,115.75,A1=eco_eco_out9 A2=_00344_ B1=eco_eco_out8 B2=_00262_ Y=eco_eco_out15
_538_,INVx1_ASAP7_75t_L,eco_cell__538_,59.269,115.714,59.27,115.71,A=eco_eco_out15 Y=eco_eco_out16
_539_,OAI22xp5_ASAP7_75t_L,eco_cell__539_,58.717,115.734,58.72,115.73,A1=eco__223_ A2=_00306_ B1=eco__224_ B2=_00233_ Y=eco_eco_out29
_540_,INVx1_ASAP7_75t_L,eco_cell__540_,58.47,116.158,58.47,116.16,A=eco_eco_out29 Y=eco_eco_out30
_541_,OAI22xp5_ASAP7_75t_L,eco_cell__541_,67.206,115.008,67.21,115.01,A1=eco__013_ A2=_04913_ B1=eco__017_ B2=_04911_ Y=eco__225_
_542_,OAI22xp5_ASAP7_75t_L,eco_cell__542_,68.377,114.97,68.38,114.97,A1=eco__213_ A2=_00140_ B1=_08758_ B2=_04917_ Y=eco__226_
_543_,NAND2x1_ASAP7_75t_L,eco_cell__543_,68.321,115.079,68.32,115.08,A=_04917_ B=eco__006_ Y=eco__227_
_544_,AOI22xp5_ASAP7_75t_L,eco_cell__544_,68.189,114.848,68.19,114.85,A1=eco__225_ A2=eco__020_ B1=eco__226_ B2=eco__227_ Y=eco__228_
_545_,INVx1_ASAP7_75t_L,eco_cell__545_,68.547,115.744,68.55,115.74,A=eco__228_ Y=eco_eco_out42
_546_,OAI22xp5_ASAP7_75t_L,eco_cell__546_,67.192,114.95,67.19,114.95,A1=eco__013_ A2=_00265_ B1=eco__017_ B2=_00233_ Y=eco__229_
_547_,OAI22xp5_ASAP7_75t_L,eco_cell__547_,68.384,115.04,68.38,115.04,A1=eco__213_ A2=_00169_ B1=_08758_ B2=_00201_ Y=eco__230_
_548_,NAND2x1_ASAP7_75t_L,eco_cell__548_,68.074,115.159,68.07,115.16,A=_00201_ B=eco__006_ Y=eco__231_
_549_,AOI22xp5_ASAP7_75t_L,eco_cell__549_,68.136,114.873,68.14,114.87,A1=eco__229_ A2=eco__020_ B1=eco__230_ B2=eco__231_ Y=eco__232_
_550_,INVx1_ASAP7_75t_L,eco_cell__550_,66.738,116.432,66.74,116.43,A=eco__232_ Y=eco_eco_out71
_551_,INVx1_ASAP7_75t_L,eco_cell__551_,71.302,113.379,71.3,113.38,A=_00151_ Y=eco__233_
_552_,INVx1_ASAP7_75t_L,eco_cell__552_,66.3,115.467,66.3,115.47,A=_00181_ Y=eco__234_
_553_,OAI22xp5_ASAP7_75t_L,eco_cell__553_,68.422,114.921,68.42,114.92,A1=eco__006_ A2=eco__233_ B1=_08758_ B2=eco__234_ Y=eco__235_
_554_,INVx1_ASAP7_75t_L,eco_cell__554_,67.382,115.139,67.38,115.14,A=eco__087_ Y=eco__236_
_555_,OAI22xp5_ASAP7_75t_L,eco_cell__555_,67.79,115.305,67.79,115.31,A1=eco__235_ A2=eco__213_ B1=eco__236_ B2=eco__019_ Y=eco_eco_out53
_556_,OAI22xp5_ASAP7_75t_L,eco_cell__556_,68.462,115.047,68.46,115.05,A1=eco__213_ A2=_00170_ B1=_08758_ B2=_00202_ Y=eco__237_
_557_,INVx1_ASAP7_75t_L,eco_cell__557_,68.226,115.015,68.23,115.02,A=eco__237_ Y=eco__238_
_558_,OAI22xp5_ASAP7_75t_L,eco_cell__558_,68.335,115.016,68.33,115.02,A1=_00202_ A2=eco__238_ B1=_00170_ B2=eco__020_ Y=eco__239_
_559_,OAI22xp5_ASAP7_75t_L,eco_cell__559_,67.236,115.005,67.24,115.0,A1=_00234_ A2=eco__017_ B1=_00266_ B2=eco__013_ Y=eco__240_
_560_,NOR2x1_ASAP7_75t_L,eco_cell__560_,67.369,115.494,67.37,115.49,A=eco__239_ B=eco__240_ Y=eco__241_
_561_,INVx1_ASAP7_75t_L,eco_cell__561_,66.679,116.472,66.68,116.47,A=eco__241_ Y=eco_eco_out72
_562_,OAI22xp5_ASAP7_75t_L,eco_cell__562_,67.281,114.954,67.28,114.95,A1=eco__013_ A2=_00263_ B1=eco__017_ B2=_00231_ Y=eco__242_
_563_,OAI22xp5_ASAP7_75t_L,eco_cell__563_,68.947,115.02,68.95,115.02,A1=eco__213_ A2=_00167_ B1=_08758_ B2=_00199_ Y=eco__243_
_564_,NAND2x1_ASAP7_75t_L,eco_cell__564_,69.283,115.09,69.28,115.09,A=_00199_ B=eco__006_ Y=eco__244_
_565_,AOI22xp5_ASAP7_75t_L,eco_cell__565_,68.451,114.856,68.45,114.86,A1=eco__243_ A2=eco__244_ B1=eco__242_ B2=eco__020_ Y=eco__245_
_566_,INVx1_ASAP7_75t_L,eco_cell__566_,74.267,115.883,74.27,115.88,A=eco__245_ Y=eco_eco_out69
_567_,OAI22xp5_ASAP7_75t_L,eco_cell__567_,67.413,114.96,67.41,114.96,A1=eco__013_ A2=_00260_ B1=eco__017_ B2=_00228_ Y=eco__246_
_568_,OAI22xp5_ASAP7_75t_L,eco_cell__568_,69.171,114.999,69.17,115.0,A1=eco__213_ A2=_00164_ B1=_08758_ B2=_00196_ Y=eco__247_
_569_,NAND2x1_ASAP7_75t_L,eco_cell__569_,69.665,115.07,69.66,115.07,A=_00196_ B=eco__006_ Y=eco__248_
_570_,AOI22xp5_ASAP7_75t_L,eco_cell__570_,68.567,114.843,68.57,114.84,A1=eco__246_ A2=eco__020_ B1=eco__247_ B2=eco__248_ Y=eco__249_
_571_,INVx1_ASAP7_75t_L,eco_cell__571_,76.862,115.471,76.86,115.47,A=eco__249_ Y=eco_eco_out66
_572_,INVx1_ASAP7_75t_L,eco_cell__572_,70.784,115.299,70.78,115.3,A=eco__080_ Y=eco_eco_out70
_573_,INVx1_ASAP7_75t_L,eco_cell__573_,74.356,111.867,74.36,111.87,A=eco__090_ Y=eco_eco_out57
_574_,INVx1_ASAP7_75t_L,eco_cell__574_,68.696,114.802,68.7,114.8,A=eco__035_ Y=eco__250_
_575_,OAI22xp5_ASAP7_75t_L,eco_cell__575_,68.869,114.745,68.87,114.74,A1=eco__250_ A2=_00153_ B1=_08758_ B2=_00183_ Y=eco__251_
_576_,OAI22xp5_ASAP7_75t_L,eco_cell__576_,63.588,115.246,63.59,115.25,A1=eco__071_ A2=_00247_ B1=eco__073_ B2=_00215_ Y=eco__252_
_577_,AOI22xp5_ASAP7_75t_L,eco_cell__577_,67.038,114.832,67.04,114.83,A1=eco__252_ A2=eco__018_ B1=eco__251_ B2=eco__136_ Y=eco__253_
_578_,INVx1_ASAP7_75t_L,eco_cell__578_,71.778,113.711,71.78,113.71,A=eco__253_ Y=eco_eco_out55
_579_,NOR2x1_ASAP7_75t_L,eco_cell__579_,61.633,115.185,61.63,115.18,A=_00230_ B=eco__073_ Y=eco__254_
_580_,AOI22xp5_ASAP7_75t_L,eco_cell__580_,68.266,115.62,68.27,115.62,A1=_00198_ A2=eco__083_ B1=eco__019_ B2=_00166_ Y=eco__255_
_581_,INVx1_ASAP7_75t_L,eco_cell__581_,68.166,115.314,68.17,115.31,A=eco__255_ Y=eco__256_
_582_,OAI22xp5_ASAP7_75t_L,eco_cell__582_,66.754,115.02,66.75,115.02,A1=eco__071_ A2=_00262_ B1=_00198_ B2=_08758_ Y=eco__257_
_583_,NOR2x1_ASAP7_75t_L,eco_cell__583_,65.485,115.071,65.48,115.07,A=eco__257_ B=eco__254_ Y=eco__258_
_584_,OAI22xp5_ASAP7_75t_L,eco_cell__584_,68.409,115.04,68.41,115.04,A1=_00166_ A2=eco__020_ B1=eco__256_ B2=eco__258_ Y=eco_eco_out68
_585_,NOR2x1_ASAP7_75t_L,eco_cell__585_,69.059,114.953,69.06,114.95,A=_00197_ B=_08758_ Y=eco__259_
_586_,NOR2x1_ASAP7_75t_L,eco_cell__586_,71.945,115.583,71.95,115.58,A=eco__086_ B=eco__259_ Y=eco__260_
_587_,INVx1_ASAP7_75t_L,eco_cell__587_,76.878,116.246,76.88,116.25,A=eco__260_ Y=eco_eco_out67
_588_,NOR2x1_ASAP7_75t_L,eco_cell__588_,68.541,114.935,68.54,114.94,A=eco__219_ B=_08758_ Y=eco__261_
_589_,NOR2x1_ASAP7_75t_L,eco_cell__589_,70.823,115.33,70.82,115.33,A=_00163_ B=eco__261_ Y=eco__262_
_590_,OAI22xp5_ASAP7_75t_L,eco_cell__590_,62.199,115.128,62.2,115.13,A1=eco__071_ A2=_00259_ B1=eco__073_ B2=_00227_ Y=eco__263_
_591_,AOI22xp5_ASAP7_75t_L,eco_cell__591_,66.939,114.947,66.94,114.95,A1=eco__262_ A2=eco__136_ B1=eco__263_ B2=eco__018_ Y=eco__264_
_592_,NAND2x1_ASAP7_75t_L,eco_cell__592_,68.412,115.465,68.41,115.46,A=eco__264_ B=eco__220_ Y=eco_eco_out65
_593_,INVx1_ASAP7_75t_L,eco_cell__593_,49.458,119.882,49.46,119.88,A=_00511_ Y=eco__265_
_594_,INVx1_ASAP7_75t_L,eco_cell__594_,52.921,119.949,52.92,119.95,A=_08272_ Y=eco__266_
_595_,NAND2x1_ASAP7_75t_L,eco_cell__595_,52.818,120.289,52.82,120.29,A=_04921_ B=eco__266_ Y=eco__267_
_596_,NOR2x1_ASAP7_75t_L,eco_cell__596_,55.008,119.406,55.01,119.41,A=_08270_ B=eco__069_ Y=eco__268_
_597_,OAI22xp5_ASAP7_75t_L,eco_cell__597_,52.774,120.034,52.77,120.03,A1=eco__265_ A2=eco__166_ B1=eco__267_ B2=eco__268_ Y=eco_eco_out7
_598_,INVx1_ASAP7_75t_L,eco_cell__598_,57.958,116.384,57.96,116.38,A=eco_eco_out1 Y=eco_eco_out2
_599_,NOR2x1_ASAP7_75t_L,eco_cell__599_,61.891,118.959,61.89,118.96,A=eco__059_ B=eco__001_ Y=eco_eco_out82
_600_,OAI22xp5_ASAP7_75t_L,eco_cell__600_,58.037,115.619,58.04,115.62,A1=eco__223_ A2=_00297_ B1=eco__224_ B2=_00224_ Y=eco_eco_out36
_601_,OAI22xp5_ASAP7_75t_L,eco_cell__601_,58.071,115.711,58.07,115.71,A1=eco__223_ A2=_00299_ B1=eco__224_ B2=_00226_ Y=eco_eco_out37
_602_,OAI22xp5_ASAP7_75t_L,eco_cell__602_,58.29,115.579,58.29,115.58,A1=eco__223_ A2=_00296_ B1=eco__224_ B2=_00223_ Y=eco_eco_out26
_603_,OAI22xp5_ASAP7_75t_L,eco_cell__603_,58.707,115.647,58.71,115.65,A1=eco__223_ A2=_00303_ B1=eco__224_ B2=_00230_ Y=eco_eco_out32
_604_,OAI22xp5_ASAP7_75t_L,eco_cell__604_,58.994,115.564,58.99,115.56,A1=eco__223_ A2=_00300_ B1=eco__224_ B2=_00227_ Y=eco_eco_out28
_605_,OAI22xp5_ASAP7_75t_L,eco_cell__605_,59.218,115.555,59.22,115.56,A1=eco__223_ A2=_00302_ B1=eco__224_ B2=_00229_ Y=eco_eco_out17
_606_,OAI22xp5_ASAP7_75t_L,eco_cell__606_,59.29,115.768,59.29,115.77,A1=eco__223_ A2=_00307_ B1=eco__224_ B2=_00234_ Y=eco_eco_out35
_607_,OAI22xp5_ASAP7_75t_L,eco_cell__607_,59.326,115.567,59.33,115.57,A1=eco__223_ A2=_00304_ B1=eco__224_ B2=_00231_ Y=eco_eco_out27
_608_,OAI22xp5_ASAP7_75t_L,eco_cell__608_,59.559,115.541,59.56,115.54,A1=eco__223_ A2=_00305_ B1=eco__224_ B2=_00232_ Y=eco_eco_out23
_609_,OAI22xp5_ASAP7_75t_L,eco_cell__609_,59.637,115.545,59.64,115.55,A1=eco__223_ A2=_00301_ B1=eco__224_ B2=_00228_ Y=eco_eco_out25
_610_,NOR2x1_ASAP7_75t_L,eco_cell__610_,61.294,119.057,61.29,119.06,A=eco__185_ B=eco__001_ Y=eco_eco_out22
_611_,OAI22xp5_ASAP7_75t_L,eco_cell__611_,58.729,115.71,58.73,115.71,A1=eco_eco_out9 A2=_00337_ B1=eco_eco_out8 B2=_00255_ Y=eco_eco_out38
_612_,OAI22xp5_ASAP7_75t_L,eco_cell__612_,58.493,115.715,58.49,115.71,A1=eco_eco_out9 A2=_00338_ B1=eco_eco_out8 B2=_00256_ Y=eco_eco_out78
_613_,OAI22xp5_ASAP7_75t_L,eco_cell__613_,58.473,115.775,58.47,115.78,A1=eco_eco_out9 A2=_00340_ B1=eco_eco_out8 B2=_00258_ Y=eco_eco_out34
_614_,OAI22xp5_ASAP7_75t_L,eco_cell__614_,59.698,115.764,59.7,115.76,A1=eco_eco_out9 A2=_00345_ B1=eco_eco_out8 B2=_00263_ Y=eco_eco_out20
_615_,OAI22xp5_ASAP7_75t_L,eco_cell__615_,59.918,115.763,59.92,115.76,A1=eco_eco_out9 A2=_00346_ B1=eco_eco_out8 B2=_00264_ Y=eco_eco_out21
_616_,OAI22xp5_ASAP7_75t_L,eco_cell__616_,59.991,115.734,59.99,115.73,A1=eco_eco_out9 A2=_00342_ B1=eco_eco_out8 B2=_00260_ Y=eco_eco_out40
_617_,OAI22xp5_ASAP7_75t_L,eco_cell__617_,59.671,115.819,59.67,115.82,A1=eco_eco_out9 A2=_00348_ B1=eco_eco_out8 B2=_00266_ Y=eco_eco_out81
_618_,OAI22xp5_ASAP7_75t_L,eco_cell__618_,59.683,115.754,59.68,115.75,A1=eco_eco_out9 A2=_00343_ B1=eco_eco_out8 B2=_00261_ Y=eco_eco_out80
_619_,OAI22xp5_ASAP7_75t_L,eco_cell__619_,59.436,115.74,59.44,115.74,A1=eco_eco_out9 A2=_00341_ B1=eco_eco_out8 B2=_00259_ Y=eco_eco_out31
