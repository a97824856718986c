run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_first,uncommitted,synthesis,,,,,,1051358
synth_lanes2,uncommitted,synthesis,,,,,,687173
synth_lanes1,uncommitted,synthesis,,,,,,565281
place_lanes2,uncommitted,placed,-2.366,-31.754,-0.691,,,807279
place_timing_driven,uncommitted,placed,0.553,0.000,-0.700,,,677486
place_repair,uncommitted,placed,-0.038,-0.038,-0.708,,,685230
place_ci,uncommitted,placed,-0.038,-0.038,-0.708,,,685230
