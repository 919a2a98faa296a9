Decap cells of sg13g2_stdcell: capacitance between VDD and VSS at 1.2 V, typical corner
* Run from a folder with the kit's .spiceinit: PDK=ihp-sg13g2 ngspice -b flow/decap_cap.sp
.lib cornerMOSlv.lib mos_tt
.include sg13g2_stdcell.spice

V4 vdd4 0 DC 1.2 AC 1
X4 vdd4 0 sg13g2_decap_4
V8 vdd8 0 DC 1.2 AC 1
X8 vdd8 0 sg13g2_decap_8

.control
ac lin 1 1meg 1meg
let c4 = -imag(i(V4)) / (2 * pi * 1e6)
let c8 = -imag(i(V8)) / (2 * pi * 1e6)
print c4 c8
.endc
.end
