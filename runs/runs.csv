run,commit,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC,area um2,cells,note
ring_stop-01a,856e432,ring_stop,place,-35.4,-225.0,6.1,-,-,7499.0,41067,SRAM row with request queues west; RTL before its commit; 833 ps; ideal clocks
ring_stop-01b,65b4fe4,ring_stop,place,-22.9,-296.5,6.1,-,-,7492.4,40796,SRAM row with response queues west; same netlist as 01a; kept
ring_stop-02,01cf160,ring_stop,place,-33.0,-214.7,6.1,0,-,7540.3,41099,committed RTL at depth 6; trial gate passes; at 869.5 ps -25.7 and -101.3; early sign-off partial pass
ostracod_arb-01,c9fac8e,ostracod_arb,place,-31.6,-1504.1,25.8,91441,-,6937.8,44948,stops from their committed views; 833 ps; ideal clocks; logic held in W2 during global placement then timing repair; 10.6% of the die over routing capacity; early sign-off partial pass
