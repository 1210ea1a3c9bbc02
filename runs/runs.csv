run,level,stage,constraints,mac_columns,cells,registers_or_scan_flops,buffers,cell_area_um2,wns_ns,tns_ns,overflow,record
001,fcp_probe,synthesis,scratch,,14509,2876,759,254637,,,,001-first-synthesis.rst
001,fcp_top,synthesis,scratch,6,32153,4630,1962,481433,,,,001-first-synthesis.rst
001,fcp_top,synthesis,constraints,5,29628,4537,,453380,,,,001-first-synthesis.rst
001,fcp_top,synthesis,constraints,7,34369,4723,,513230,,,,001-first-synthesis.rst
002,fcp_probe,detailed placement,scratch,,16532,2876,1857,312273,0.411,0.000,,002-probe-placement.rst
002,fcp_probe,detailed placement,constraints,,16951,2877,2325,316870,-2.195,-19.731,,002-probe-placement.rst
002,fcp_probe,global placement,constraints,,16430,2877,1752,313917,0.491,0.000,0.0995,002-probe-placement.rst
002,fcp_probe,detailed placement,constraints,,16565,2877,1887,314909,0.022,0.000,,002-probe-placement.rst
003,fcp_top,synthesis,constraints,6,32300,4635,2133,482838,,,,003-top-placement.rst
003,fcp_top,global placement,constraints,6,36677,4635,3938,579681,-0.269,-0.477,0.0996,003-top-placement.rst
003,fcp_top,detailed placement,constraints,6,37180,4635,4443,584280,-0.832,-1.360,,003-top-placement.rst
