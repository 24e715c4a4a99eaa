run,record,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
place-1,Placement stalled in the resizer,global placement,,,,,,,46.4,timing-driven placement stopped in its first resizer pass after 25 min
place-2,Ripple carries from the ABC delay target,placement (scratch session),-15.453,-10639.7,,,,,,abc -D 10000; ripple maj3 chains in the transform; plain placement and repair_design
place-3,Placement stalled in the resizer,global placement,,,,,,,47.5,scan enable tree from the initial placement; timing-driven pass stopped after 20 min
place-4,Ripple carries from the ABC delay target,detailed placement,-5.260,-809.9,,,,751333,53.3,delay ABC script; stage failed its region rule measured after repair (south1 58.5%)
place-5,First placed timing,detailed placement,-6.677,-2069.5,,,,745341,53.1,newer RTL; regions 37 to 50% after global placement; 1256 slew and cap violators left
place-6,First placed timing,detailed placement,-5.218,-1157.7,,,,769836,54.6,region rule after global placement; scan enable tree on the placed flops; 102 slew and cap violators left
place-7,First placed timing,detailed placement,-2.285,-34.7,,,,769074,54.3,trees on every signal net above 64 loads; newer RTL; 105 SRAM pins over 0.15 ns; check and early pass
place-7b,First placed timing,detailed placement,-2.287,-35.0,,,,,,same netlist with a tree on scan enable only
place-8,"Pin registers, SRAM input slew and setup repair",detailed placement,0.000,0.0,,,,745949,52.8,each bank's pin registers kept and fixed beside their macros; repair_timing -setup with 0.2 ns margin; worst slack +0.207; 422 SRAM inputs over 0.15 ns behind clkbuf_1 repeaters
place-9,"Pin registers, SRAM input slew and setup repair",detailed placement,0.000,0.0,,,,748993,53.1,newer RTL; SRAM input drivers sized before legalization; worst slack +0.296; 68 SRAM inputs over 0.15 ns after legalization moved the mouth buffers; check and early pass
place-10,"Pin registers, SRAM input slew and setup repair",detailed placement,0.000,0.0,,,,749584,53.1,SRAM input drivers sized on the legal placement then legalized again; worst slack +0.296; one SRAM input over 0.15 ns (TAP csb1 0.23 ns)
backend-1,Back-end trial on an earlier placement,global route (not converged),-0.445,-6.94,-0.466,77658,,,,"place-5 flow database; stitch, clock tree and repair at ss and ff, global route stopped at iteration 42"
