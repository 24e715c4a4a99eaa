run,record,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
place-1,place_scan_enable.rst,global placement,,,,,,,46.4,timing-driven placement stopped in its first resizer pass after 25 min
place-2,synth_adders.rst,placement (scratch session),-15.453,-10639.7,,,,,,abc -D 10000; ripple maj3 chains in the transform; plain placement and repair_design
place-3,place_scan_enable.rst,global placement,,,,,,,47.5,scan enable tree from the initial placement; timing-driven pass stopped after 20 min
place-4,synth_adders.rst,detailed placement,-5.260,-809.9,,,,751333,53.3,delay ABC script; stage failed its region rule measured after repair (south1 58.5%)
place-5,place_first.rst,detailed placement,-6.677,-2069.5,,,,745341,53.1,newer RTL; regions 37 to 50% after global placement; 1256 slew and cap violators left
