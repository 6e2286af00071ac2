# The status read expects macro 13's fail bit (MBIST_STATUS bit 37) set, which a clean netlist must refuse.
/^SDR 50 /s/TDO (0000000FFFFFF)/TDO (0002000FFFFFF)/
