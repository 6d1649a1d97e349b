run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,clock_slew_tt_ps,port_skew_ss_ps,port_skew_ff_ps
001-grid-bringup,b3009ca,place,,,,,,,,,
002-first-synthesis,b3009ca,place,-159.9,-15200.8,-13.3,,,27064,,,
003-axi-tree-delay,da2f6ad,cts,-225.5,-677.9,5.0,,,,,,
004-first-route,fe0ef99,eco,-176.8,-486.2,-0.4,0,0,,,,
005-early-constraints,2568961,place,-30.4,-319.7,-13.5,,,25253,,,
006-routed-gds,ad50d3f,gds,13.6,0.0,5.2,0,0,27308,,,
007-scan-trace,ae2cf55,gds,14.0,0.0,4.0,0,0,26125,,,
008-port-buffers-views,a77ccea,gds,6.2,0.0,3.5,0,0,26279,115.5,43.1,18.2
009-sram-clock-buffers,a3848e6,gds,10.8,0.0,4.8,0,0,26104,46.7,11.3,6.8
010-signoff-first,ad50d3f,signoff,19.7,0.0,4.6,0,0,27308,135.3,56.9,
011-signoff-second,1135b56,signoff,14.5,0.0,4.9,0,0,26104,27.7,12.0,
012-lane-count,e02eb1a,synth,,,,,,,,,
013-signoff-seven-lanes,1135b56,signoff,14.5,0.0,4.9,0,0,26104,27.7,12.0,
014-six-lanes-layout,6c7af79,gds,15.2,0.0,6.0,0,0,,30.3,14.9,
015-closing-signoff,eb8d53b,signoff,15.2,0.0,6.0,0,0,24327,30.3,14.9,
016-views-readback,e942acd,views,10.5,0.0,5.9,0,0,24327,,,
017-release,e942acd,signoff,15.2,0.0,6.0,0,0,24327,30.3,14.9,
018-power-baseline,e942acd,power,15.2,0.0,6.0,0,0,,30.3,14.9,
019-gated-sram-clocks,0c67ec9,gds,12.2,0.0,5.2,0,0,,49.2,13.8,7.9
020-closing-signoff-1-1,0c67ec9,signoff,18.3,0.0,4.9,0,0,,28.7,12.9,
021-release-1-1,ad2606f,signoff,18.3,0.0,4.9,0,0,,28.7,12.9,
022-release-1-1-final,6760ee7,signoff,18.3,0.0,4.9,0,0,,28.7,12.9,
023-measure-1600,f477817,groute,-19.9,-164.5,2.8,0,,,,,
024-layout-1600,e2f6a05,signoff-partial,9.7,0.0,4.6,0,,,31.5,27.1,
025-ci-two-grades,7593f41,ci,,,,,,,,,
026-signoff-two-grades,85a64ff,signoff,9.7,0.0,4.6,0,0,,31.5,27.1,
025-ci-two-grades-2,68c0029,ci,,,,,,,,,
027-release-1-2,1bb9863,signoff,9.7,0.0,4.6,0,0,,31.5,27.1,
027-release-1-2-ci,8f0665e,ci,,,,,,,,,
028-hold-buffer-classes,c79df9b,measure,,,,,,,,,
029-hold-buffer-recovery,254cace,groute,,,,,,,,,
030-signoff-1-3,254cace,signoff,16.3,0.0,5.5,0,0,,29.0,6.2,4.6
030-signoff-1-3-1600,254cace,signoff,9.2,0.0,7.0,0,0,,29.3,15.2,7.6
031-signoff-1-3,f35eab2,signoff,16.6,0.0,5.5,0,0,,29.0,6.1,4.5
031-signoff-1-3-1600,f35eab2,signoff,9.9,0.0,7.0,0,0,,29.4,16.1,8.1
032-release-1-3,cf4c4e7,signoff,16.6,0.0,5.5,0,0,,29.0,6.1,4.5
032-release-1-3-1600,cf4c4e7,signoff,9.9,0.0,7.0,0,0,,29.4,16.1,8.1
032-release-1-3-ci,cbfb41f,ci,,,,,,,,,
033-views-readback-1-3,c65fe4e,views,,,,,,,,,
034-release-1-3-1,1e32f6b,signoff,16.6,0.0,5.5,0,0,,29.0,6.1,4.5
034-release-1-3-1-1600,1e32f6b,signoff,9.9,0.0,7.0,0,0,,29.4,16.1,8.1
034-release-1-3-1-ci,6ece3b5,ci,,,,,,,,,
035-port-register-window,b3ba7b7,clocks,,,,,,,,,
035-port-register-window-ci-aborted,8ffa551,ci,,,,,,,,,
035-port-register-window-ci,8ffa551,ci,,,,,,,,,
036-signoff-1-3-check,ba7c9df,signoff,16.6,0.0,5.5,0,0,,29.0,6.1,4.5
036-signoff-1-3-check-1600,ba7c9df,signoff,9.9,0.0,7.0,0,0,,29.4,16.1,8.1
