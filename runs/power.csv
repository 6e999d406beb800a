run,level,commit,power_mw,macro_power_mw,cell_power_mw,bench_msps,setup_ps,hold_ps,slvt_pct,rvt_pct,cells,kept,record
signoff-12,fhtx,b27b9bc,78.754,64.887,13.867,132.86,15.0,9.2,3.52,72.37,27704,release 1.2,signoff_12.rst
signoff-12,fhtx_1229,b27b9bc,88.073,72.005,16.068,147.59,15.2,10.1,6.91,62.75,28919,release 1.2,signoff_12.rst
power-02,fhtx,9286d6f,68.828,54.582,14.246,132.86,15.7,10.1,3.19,73.77,28807,yes,power_02.rst
power-02,fhtx_1229,9286d6f,76.802,60.559,16.243,147.59,15.0,10.6,6.63,63.58,29307,yes,power_02.rst
power-03,fhtx,91d8051,67.447,54.582,12.865,132.86,15.8,10.1,3.89,73.15,27498,yes,power_03.rst
power-03,fhtx_1229,91d8051,75.593,60.562,15.032,147.59,15.2,9.3,7.20,63.10,29254,yes,power_03.rst
power-04,fhtx,038592a,67.270,54.589,12.681,132.86,15.0,9.4,1.43,78.56,28912,no,power_04.rst
power-04,fhtx_1229,038592a,75.594,60.569,15.025,147.59,15.2,9.5,2.12,73.78,30716,no,power_04.rst
power-05,fhtx,038592a,,,,132.86,,8.5,,,27610,no (failed),power_05.rst
power-06,fhtx,038592a,67.435,54.582,12.853,132.86,15.3,9.9,4.60,71.73,27498,no,power_06.rst
power-06,fhtx_1229,038592a,,,,147.59,,,,,,no (failed),power_06.rst
power-07,fhtx,91d8051,67.634,54.582,13.052,132.86,15.4,8.8,3.41,74.04,27774,no,power_07.rst
power-07,fhtx_1229,91d8051,75.618,60.561,15.057,147.59,15.4,10.8,8.02,63.05,29446,no,power_07.rst
