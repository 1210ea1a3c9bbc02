run,level,stage,constraints,mac_columns,cells,registers_or_scan_flops,buffers,cell_area_um2,wns_ns,tns_ns,hold_wns_ns,overflow,drc_count,record
001,fcp_probe,synthesis,scratch,,14509,2876,759,254637,,,not measured,n/a (placement overflow is a global-placement figure),not routed,001-first-synthesis.rst
001,fcp_top,synthesis,scratch,6,32153,4630,1962,481433,,,not measured,n/a (placement overflow is a global-placement figure),not routed,001-first-synthesis.rst
001,fcp_top,synthesis,constraints,5,29628,4537,,453380,,,not measured,n/a (placement overflow is a global-placement figure),not routed,001-first-synthesis.rst
001,fcp_top,synthesis,constraints,7,34369,4723,,513230,,,not measured,n/a (placement overflow is a global-placement figure),not routed,001-first-synthesis.rst
002,fcp_probe,detailed placement,scratch,,16532,2876,1857,312273,0.411,0.000,not measured,n/a (placement overflow is a global-placement figure),not routed,002-probe-placement.rst
002,fcp_probe,detailed placement,constraints,,16951,2877,2325,316870,-2.195,-19.731,not measured,n/a (placement overflow is a global-placement figure),not routed,002-probe-placement.rst
002,fcp_probe,global placement,constraints,,16430,2877,1752,313917,0.491,0.000,not measured,0.0995,not routed,002-probe-placement.rst
002,fcp_probe,detailed placement,constraints,,16565,2877,1887,314909,0.022,0.000,not measured,n/a (placement overflow is a global-placement figure),not routed,002-probe-placement.rst
003,fcp_top,synthesis,constraints,6,32300,4635,2133,482838,,,not measured,n/a (placement overflow is a global-placement figure),not routed,003-top-placement.rst
003,fcp_top,global placement,constraints,6,36677,4635,3938,579681,-0.269,-0.477,not measured,0.0996,not routed,003-top-placement.rst
003,fcp_top,detailed placement,constraints,6,37180,4635,4443,584280,-0.832,-1.360,not measured,n/a (placement overflow is a global-placement figure),not routed,003-top-placement.rst
004,fcp_top,global placement,constraints,5,33791,4554,,,-0.771,-1.211,not measured,0.0985,not routed,004-reset-pipes-five-columns.rst
004,fcp_top,detailed placement,constraints,5,34266,4554,4183,555943,-0.004,-0.004,not measured,n/a (placement overflow is a global-placement figure),not routed,004-reset-pipes-five-columns.rst
005,fcp_probe,global placement,constraints,,16442,2877,1768,314076,0.470,0.000,not measured,0.0995,not routed,005-probe-route-signoff.rst
005,fcp_probe,detailed placement,constraints,,16580,2877,1907,315098,0.036,0.000,not measured,n/a (placement overflow is a global-placement figure),not routed,005-probe-route-signoff.rst
005,fcp_probe,clock tree,constraints,,17129,2877,2178,324192,0.048,0.000,0.150,n/a (placement overflow is a global-placement figure),not routed,005-probe-route-signoff.rst
005,fcp_probe,global route,constraints,,17197,2877,2234,324199,0.196,0.000,0.150,0,not routed,005-probe-route-signoff.rst
005,fcp_probe,detailed route,constraints,,17201,2877,2234,324221,0.242,0.000,0.050,0,0,005-probe-route-signoff.rst
005,fcp_probe,sign-off,constraints,,17201,2877,,324221,0.167,0.000,0.030,0,0,005-probe-route-signoff.rst
006,fcp_top,global placement,constraints,5,33808,4558,3726,555332,-1.469,-48.222,not measured,0.0985,not routed,006-top-route-signoff.rst
006,fcp_top,detailed placement,constraints,5,34433,4558,4393,561510,-2.466,-16.972,not measured,n/a (placement overflow is a global-placement figure),not routed,006-top-route-signoff.rst
006,fcp_top,clock tree,constraints,5,37909,4558,6353,598828,0.234,0.000,0.150,n/a (placement overflow is a global-placement figure),not routed,006-top-route-signoff.rst
006,fcp_top,global route,constraints,5,39818,4558,6697,617165,0.555,0.000,0.150,14,not routed,006-top-route-signoff.rst
006,fcp_top,detailed route,constraints,5,39822,4558,6697,617186,0.497,0.000,0.077,14,0,006-top-route-signoff.rst
006,fcp_top,sign-off,constraints,5,39822,4558,,617186,0.296,0.000,-0.053,14,0,006-top-route-signoff.rst
009,fcp_probe,sign-off,constraints,,17201,2877,,324221,0.167,0.000,0.030,0,0,009-probe-signoff-pass.rst
010,fcp_top,sign-off,constraints,5,39822,4558,,617186,0.296,0.000,-0.053,14,0,010-top-signoff-open.rst
011,fcp_top,clock tree,constraints,5,37954,4558,12003,599169,0.236,0.000,0.150,n/a (placement overflow is a global-placement figure),not routed,011-top-eco-signoff.rst
011,fcp_top,global route,constraints,5,39502,4558,12383,613657,0.527,0.000,0.151,13,not routed,011-top-eco-signoff.rst
011,fcp_top,detailed route,constraints,5,39505,4558,12383,613674,0.093,0.000,-0.127,13,0,011-top-eco-signoff.rst
011,fcp_top,routed ECO,constraints,5,39708,4558,12586,615374,0.371,0.000,0.065,13,0,011-top-eco-signoff.rst
011,fcp_top,sign-off,constraints,5,39708,4558,,615374,0.178,0.000,0.066,13,0,011-top-eco-signoff.rst
012,fcp_probe,sign-off,constraints,,17201,2877,,324221,0.167,0.000,0.030,0,0,012-clean-signoff.rst
012,fcp_top,sign-off,constraints,5,39708,4558,,615374,0.178,0.000,0.066,13,0,012-clean-signoff.rst
014,fcp_probe,sign-off,constraints,,17201,2877,,324221,0.167,0.000,0.030,0,0,014-release-signoff.rst
014,fcp_top,sign-off,constraints,5,39708,4558,,615374,0.178,0.000,0.066,13,0,014-release-signoff.rst
015,fcp_probe,global route,constraints,,17161,2877,4692,331747,0.354,0.000,0.379,2,not routed,015-strip-outline.rst
015,fcp_probe,detailed route,constraints,,17400,2877,3339,324014,0.411,0.000,0.104,0,0,015-strip-outline.rst
015,fcp_probe,sign-off,constraints,,17400,2877,,324014,0.396,0.000,0.023,0,0,015-strip-outline.rst
015,fcp_top,global route,constraints,5,38954,4558,12115,605652,0.591,0.000,0.327,7,not routed,015-strip-outline.rst
015,fcp_top,global route,constraints,5,38800,4558,12179,608339,0.335,0.000,0.300,0,not routed,015-strip-outline.rst
015,fcp_top,routed ECO,constraints,5,38523,4558,9959,616372,0.527,0.000,0.087,0,0,015-strip-outline.rst
015,fcp_top,sign-off,constraints,5,38523,4558,,616372,0.279,0.000,0.089,0,0,015-strip-outline.rst
016,fcp_probe,sign-off,constraints,,17400,2877,,324014,0.396,0.000,0.023,0,0,016-017-clean-signoff.rst
016,fcp_top,sign-off (record failed),constraints,5,38523,4558,,616372,0.279,0.000,0.089,0,0,016-017-clean-signoff.rst
017,fcp_probe,sign-off,constraints,,17400,2877,,324014,0.396,0.000,0.023,0,0,016-017-clean-signoff.rst
017,fcp_top,sign-off,constraints,5,38523,4558,,616372,0.279,0.000,0.089,0,0,016-017-clean-signoff.rst
018,fcp_top,DRC with the kit's extra rules (GDS of runs 015-017),constraints,5,38523,4558,,616372,,,,0,0,018-extra-rules-corner-views.rst
018,fcp_top,sign-off (record failed) on timing views of their corners,constraints,5,38890,4558,,615722,0.424,0.000,0.081,0,0,018-extra-rules-corner-views.rst
019,fcp_probe,release sign-off,constraints,,17400,2877,,324014,0.396,0.000,0.023,0,0,019-release-1.0.rst
019,fcp_top,release sign-off,constraints,5,38890,4558,,615722,0.424,0.000,0.081,0,0,019-release-1.0.rst
020,fcp_probe,release sign-off (tagged commit),constraints,,17400,2877,,324014,0.396,0.000,0.023,0,0,019-release-1.0.rst
020,fcp_top,release sign-off (tagged commit),constraints,5,38890,4558,,615722,0.424,0.000,0.081,0,0,019-release-1.0.rst
021,fcp_probe,window ECO sign-off (recording run),constraints with the window,,17407,2877,,324117,0.332,0.000,0.033,0,0,021-window-eco.rst
021,fcp_top,window ECO sign-off (recording run),constraints with the window,5,38919,4558,,616143,0.424,0.000,0.029,0,0,021-window-eco.rst
022,fcp_probe,release 1.1 sign-off (clean clone),constraints with the window,,17407,2877,,324117,0.332,0.000,0.033,0,0,022-release-1.1.rst
022,fcp_top,release 1.1 sign-off (clean clone),constraints with the window,5,38919,4558,,616143,0.424,0.000,0.029,0,0,022-release-1.1.rst
023,fcp_probe,release 1.1 rebuilt from its tag (power split),constraints with the window,,17407,2877,,324117,0.332,0.000,0.033,0,0,023-release-1.1-power.rst
023,fcp_top,release 1.1 rebuilt from its tag (power split),constraints with the window,5,38919,4558,,616143,0.424,0.000,0.029,0,0,023-release-1.1-power.rst
024,fcp_probe,global route (gated RTL in the release 1.1 outline),constraints with the window,,13767,2878,3652,286661,0.313,0.000,0.344,0,not routed,024-031-gated-layouts.rst
025,fcp_probe,global route (derived outline),constraints with the window,,not recorded,2878,,not recorded,,,,1,not routed,024-031-gated-layouts.rst
026,fcp_top,global route (gated clock structure; spine 34 rows),constraints with the window,5,not recorded,4558,,not recorded,,,,64,not routed,024-031-gated-layouts.rst
027,fcp_top,global route (spine 38 rows),constraints with the window,5,not recorded,4558,,not recorded,,,,2,not routed,024-031-gated-layouts.rst
028,fcp_top,global route (Metal2 reserve 15%; channel mouths),constraints with the window,5,not recorded,4558,,not recorded,,,,1,not routed,024-031-gated-layouts.rst
029,fcp_top,global route (gate reset term; Metal2 reserve 5%),constraints with the window,5,not recorded,4558,,not recorded,,,,9,not routed,024-031-gated-layouts.rst
030,fcp_top,global route (whole spine at 35% density),constraints with the window,5,not recorded,4558,,not recorded,,,,1321,not routed,024-031-gated-layouts.rst
031,fcp_top,final (spine 44 rows; no reserve at the top),constraints with the window,5,38466,4558,15373,631048,0.321,0.000,0.267,0,0,024-031-gated-layouts.rst
032,fcp_probe,sign-off (recording run),constraints with the window,,13892,2878,3195,288827,0.271,0.000,0.062,0,0,032-033-release-2.0.rst
032,fcp_top,sign-off (recording run),constraints with the window,5,39158,4558,,637381,0.259,0.000,0.059,0,0,032-033-release-2.0.rst
033,fcp_probe,release sign-off (clean clone),constraints with the window,,13892,2878,3195,288827,0.271,0.000,0.062,0,0,032-033-release-2.0.rst
033,fcp_top,release sign-off (clean clone),constraints with the window,5,39158,4558,,637381,0.259,0.000,0.059,0,0,032-033-release-2.0.rst
034,fcp_top,rebuilt from tag release-2.0 (measure and extra DRC),constraints with the window,5,39158,4558,,637381,0.259,0.000,0.059,0,0,034-release-2.0-clock-measure.rst
035,fcp_top,sign-off without --release (layout l of the release 2.1 clock),constraints with the window,5,36281,4558,,605505,0.419,0.000,0.060,0,0,035-release-2.1-clock.rst
036,fcp_top,sign-off checks without --release (layouts m to t of the release 2.1 clock),constraints with the window,5,34819,4558,,592307,0.319,0.000,0.008,0,not run,036-release-2.1-closure.rst
037,fcp_probe,release sign-off (clean clone),constraints with the window,,13892,2878,3195,288827,0.271,0.000,0.062,0,0,037-release-2.1.rst
037,fcp_top,release sign-off (clean clone),constraints with the window,5,34819,4558,9310,592307,0.319,0.000,0.008,0,0,037-release-2.1.rst
038,fcp_top,extra DRC rules and strict antenna check on the release 2.1 GDS (no layout change),constraints with the window,5,34819,4558,9310,592307,not run,not run,not run,not run,0,038-release-2.1-drc-antenna.rst
039,fcp_probe,survey of release 2.1 (no layout change),constraints with the window,,13892,2878,3195,288827,not run,not run,not run,not run,not run,039-spare-survey.rst
039,fcp_top,survey of release 2.1 (no layout change),constraints with the window,5,34819,4558,9310,592307,not run,not run,not run,not run,not run,039-spare-survey.rst
040,fcp_probe,work-tree sign-off of layout w (the record's exceptions failed),window in func,,13716,2906,3199,288740,0.191,0.000,0.047,0,0,040-release-2.2-layouts.rst
040,fcp_top,work-tree sign-off of layout w (the record's power and the window check failed),window in func,5,34896,4652,8874,595880,0.344,0.000,0.063,0,0,040-release-2.2-layouts.rst
041,fcp_probe,release sign-off (clean clone),window in func,,13716,2906,3199,288740,0.191,0.000,0.047,0,0,041-release-2.2.rst
041,fcp_top,release sign-off (clean clone),window in func,5,34896,4652,8874,595880,0.344,0.000,0.063,0,0,041-release-2.2.rst
042,fcp_top,revision 2 RTL and bench patches on a copy (no layout),window in func,5,,,,,not run,not run,not run,not run,not run,042-revision2-rtl-bench.rst
043,fcp_probe,revision 2 metal-only ECO on release 2.2 (work tree),window in func,,13716,2906,3199,288740,0.191,0.000,0.047,0,0,043-revision2-eco.rst
043,fcp_top,revision 2 metal-only ECO on release 2.2 (work tree),window in func,5,34896,4652,8874,595880,0.344,0.000,0.063,0,0,043-revision2-eco.rst
044,fcp_probe,release 2.3 sign-off of revision 2 (clean clone),window in func,,13716,2906,3199,288740,0.191,0.000,0.047,0,0,044-release-2.3.rst
044,fcp_top,release 2.3 sign-off of revision 2 (clean clone),window in func,5,34896,4652,8874,595880,0.344,0.000,0.063,0,0,044-release-2.3.rst
045,fcp_probe,crossing mend metal-only ECO on release 2.3 (work tree),window in func,,13716,2906,3199,288740,0.191,0.000,0.047,0,0,045-crossing-mend.rst
045,fcp_top,crossing mend metal-only ECO on release 2.3 (work tree),window in func,5,34896,4652,8874,595880,0.343,0.000,0.064,0,0,045-crossing-mend.rst
046,fcp_probe,release 2.4 sign-off of the crossing mend (clean clone),window in func,,13716,2906,3199,288740,0.191,0.000,0.047,0,0,046-release-2.4.rst
046,fcp_top,release 2.4 sign-off of the crossing mend (clean clone),window in func,5,34896,4652,8874,595880,0.343,0.000,0.064,0,0,046-release-2.4.rst
