include = "signoff/lamoille_bc.limits.toml"
design = "build/eco/lamoille_bc.json"

# Release 1.1: the release-1.0 top with the aperture peak read-back put in by a functional
# ECO (make eco-layout: the functional stage, its repair round and the timing round). The design file is written with the patched copy (make eco-source),
# so that design, bench, coverage, mutants and rtl judge the patched RTL and testbench.
[files]
synth = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/release_1_1_synth/1_2_yosys.v"
odb = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/release_1_1_timing/6_final.odb"
gds = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/release_1_1_timing/6_final.gds"

# Against the release-1.0 layout, every cell outside the change keeps its place, and the
# clock tree keeps its cells, places and sinks but for the new flops and leaves.
[frozen]
start = "build/flow/lamoille_bc/results/ihp-sg13g2/lamoille_bc/eco/6_final.odb"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
# except: written by eco/frozen_except.py from the functional stage's list of changes
except = [
  "eco11_*",
  "u_tracker.status_peaks\\[0\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[100\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[101\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[102\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[103\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[104\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[105\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[106\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[107\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[108\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[109\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[10\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[110\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[111\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[112\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[113\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[114\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[115\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[116\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[117\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[118\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[119\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[11\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[120\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[121\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[122\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[123\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[124\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[125\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[126\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[127\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[12\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[13\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[14\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[15\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[16\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[17\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[18\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[19\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[1\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[20\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[21\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[22\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[23\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[24\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[25\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[26\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[27\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[28\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[29\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[2\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[30\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[31\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[32\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[33\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[34\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[35\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[36\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[37\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[38\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[39\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[3\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[40\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[41\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[42\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[43\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[44\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[45\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[46\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[47\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[48\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[49\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[4\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[50\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[51\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[52\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[53\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[54\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[55\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[56\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[57\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[58\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[59\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[5\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[60\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[61\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[62\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[63\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[64\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[65\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[66\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[67\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[68\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[69\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[6\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[70\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[71\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[72\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[73\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[74\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[75\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[76\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[77\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[78\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[79\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[7\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[80\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[81\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[82\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[83\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[84\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[85\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[86\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[87\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[88\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[89\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[8\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[90\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[91\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[92\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[93\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[94\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[95\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[96\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[97\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[98\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[99\\]$_DFFE_PN0P_",
  "u_tracker.status_peaks\\[9\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[249\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[248\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[247\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[246\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[245\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[244\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[243\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[242\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[241\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[240\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[239\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[238\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[237\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[236\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[235\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[234\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[233\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[232\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[231\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[230\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[229\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[228\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[227\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[226\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[225\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[224\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[223\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[222\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[221\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[220\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[219\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[218\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[217\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[216\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[215\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[214\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[213\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[212\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[211\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[210\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[209\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[208\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[207\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[206\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[205\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[204\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[203\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[202\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[201\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[200\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[199\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[198\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[197\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[196\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[195\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[194\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[193\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[192\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[191\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[190\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[189\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[188\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[187\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[186\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[185\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[184\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[183\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[182\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[181\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[180\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[179\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[178\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[177\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[176\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[175\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[174\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[173\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[172\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[171\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[170\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[169\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[168\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[167\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[166\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[165\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[164\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[163\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[162\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[161\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[160\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[159\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[158\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[157\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[156\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[155\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[154\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[153\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[152\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[151\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[150\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[149\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[148\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[147\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[146\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[145\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[144\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[143\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[142\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[141\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[140\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[139\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[138\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[137\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[136\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[135\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[134\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[133\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[132\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[131\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[130\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[129\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[128\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[127\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[126\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[125\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[124\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[123\\]$_DFFE_PN0P_",
  "u_status.status_aclk\\[122\\]$_DFFE_PN0P_",
  "u_status.held_status\\[249\\]$_DFFE_PP_",
  "u_status.held_status\\[248\\]$_DFFE_PP_",
  "u_status.held_status\\[247\\]$_DFFE_PP_",
  "u_status.held_status\\[246\\]$_DFFE_PP_",
  "u_status.held_status\\[245\\]$_DFFE_PP_",
  "u_status.held_status\\[244\\]$_DFFE_PP_",
  "u_status.held_status\\[243\\]$_DFFE_PP_",
  "u_status.held_status\\[242\\]$_DFFE_PP_",
  "u_status.held_status\\[241\\]$_DFFE_PP_",
  "u_status.held_status\\[240\\]$_DFFE_PP_",
  "u_status.held_status\\[239\\]$_DFFE_PP_",
  "u_status.held_status\\[238\\]$_DFFE_PP_",
  "u_status.held_status\\[237\\]$_DFFE_PP_",
  "u_status.held_status\\[236\\]$_DFFE_PP_",
  "u_status.held_status\\[235\\]$_DFFE_PP_",
  "u_status.held_status\\[234\\]$_DFFE_PP_",
  "u_status.held_status\\[233\\]$_DFFE_PP_",
  "u_status.held_status\\[232\\]$_DFFE_PP_",
  "u_status.held_status\\[231\\]$_DFFE_PP_",
  "u_status.held_status\\[230\\]$_DFFE_PP_",
  "u_status.held_status\\[229\\]$_DFFE_PP_",
  "u_status.held_status\\[228\\]$_DFFE_PP_",
  "u_status.held_status\\[227\\]$_DFFE_PP_",
  "u_status.held_status\\[226\\]$_DFFE_PP_",
  "u_status.held_status\\[225\\]$_DFFE_PP_",
  "u_status.held_status\\[224\\]$_DFFE_PP_",
  "u_status.held_status\\[223\\]$_DFFE_PP_",
  "u_status.held_status\\[222\\]$_DFFE_PP_",
  "u_status.held_status\\[221\\]$_DFFE_PP_",
  "u_status.held_status\\[220\\]$_DFFE_PP_",
  "u_status.held_status\\[219\\]$_DFFE_PP_",
  "u_status.held_status\\[218\\]$_DFFE_PP_",
  "u_status.held_status\\[217\\]$_DFFE_PP_",
  "u_status.held_status\\[216\\]$_DFFE_PP_",
  "u_status.held_status\\[215\\]$_DFFE_PP_",
  "u_status.held_status\\[214\\]$_DFFE_PP_",
  "u_status.held_status\\[213\\]$_DFFE_PP_",
  "u_status.held_status\\[212\\]$_DFFE_PP_",
  "u_status.held_status\\[211\\]$_DFFE_PP_",
  "u_status.held_status\\[210\\]$_DFFE_PP_",
  "u_status.held_status\\[209\\]$_DFFE_PP_",
  "u_status.held_status\\[208\\]$_DFFE_PP_",
  "u_status.held_status\\[207\\]$_DFFE_PP_",
  "u_status.held_status\\[206\\]$_DFFE_PP_",
  "u_status.held_status\\[205\\]$_DFFE_PP_",
  "u_status.held_status\\[204\\]$_DFFE_PP_",
  "u_status.held_status\\[203\\]$_DFFE_PP_",
  "u_status.held_status\\[202\\]$_DFFE_PP_",
  "u_status.held_status\\[201\\]$_DFFE_PP_",
  "u_status.held_status\\[200\\]$_DFFE_PP_",
  "u_status.held_status\\[199\\]$_DFFE_PP_",
  "u_status.held_status\\[198\\]$_DFFE_PP_",
  "u_status.held_status\\[197\\]$_DFFE_PP_",
  "u_status.held_status\\[196\\]$_DFFE_PP_",
  "u_status.held_status\\[195\\]$_DFFE_PP_",
  "u_status.held_status\\[194\\]$_DFFE_PP_",
  "u_status.held_status\\[193\\]$_DFFE_PP_",
  "u_status.held_status\\[192\\]$_DFFE_PP_",
  "u_status.held_status\\[191\\]$_DFFE_PP_",
  "u_status.held_status\\[190\\]$_DFFE_PP_",
  "u_status.held_status\\[189\\]$_DFFE_PP_",
  "u_status.held_status\\[188\\]$_DFFE_PP_",
  "u_status.held_status\\[187\\]$_DFFE_PP_",
  "u_status.held_status\\[186\\]$_DFFE_PP_",
  "u_status.held_status\\[185\\]$_DFFE_PP_",
  "u_status.held_status\\[184\\]$_DFFE_PP_",
  "u_status.held_status\\[183\\]$_DFFE_PP_",
  "u_status.held_status\\[182\\]$_DFFE_PP_",
  "u_status.held_status\\[181\\]$_DFFE_PP_",
  "u_status.held_status\\[180\\]$_DFFE_PP_",
  "u_status.held_status\\[179\\]$_DFFE_PP_",
  "u_status.held_status\\[178\\]$_DFFE_PP_",
  "u_status.held_status\\[177\\]$_DFFE_PP_",
  "u_status.held_status\\[176\\]$_DFFE_PP_",
  "u_status.held_status\\[175\\]$_DFFE_PP_",
  "u_status.held_status\\[174\\]$_DFFE_PP_",
  "u_status.held_status\\[173\\]$_DFFE_PP_",
  "u_status.held_status\\[172\\]$_DFFE_PP_",
  "u_status.held_status\\[171\\]$_DFFE_PP_",
  "u_status.held_status\\[170\\]$_DFFE_PP_",
  "u_status.held_status\\[169\\]$_DFFE_PP_",
  "u_status.held_status\\[168\\]$_DFFE_PP_",
  "u_status.held_status\\[167\\]$_DFFE_PP_",
  "u_status.held_status\\[166\\]$_DFFE_PP_",
  "u_status.held_status\\[165\\]$_DFFE_PP_",
  "u_status.held_status\\[164\\]$_DFFE_PP_",
  "u_status.held_status\\[163\\]$_DFFE_PP_",
  "u_status.held_status\\[162\\]$_DFFE_PP_",
  "u_status.held_status\\[161\\]$_DFFE_PP_",
  "u_status.held_status\\[160\\]$_DFFE_PP_",
  "u_status.held_status\\[159\\]$_DFFE_PP_",
  "u_status.held_status\\[158\\]$_DFFE_PP_",
  "u_status.held_status\\[157\\]$_DFFE_PP_",
  "u_status.held_status\\[156\\]$_DFFE_PP_",
  "u_status.held_status\\[155\\]$_DFFE_PP_",
  "u_status.held_status\\[154\\]$_DFFE_PP_",
  "u_status.held_status\\[153\\]$_DFFE_PP_",
  "u_status.held_status\\[152\\]$_DFFE_PP_",
  "u_status.held_status\\[151\\]$_DFFE_PP_",
  "u_status.held_status\\[150\\]$_DFFE_PP_",
  "u_status.held_status\\[149\\]$_DFFE_PP_",
  "u_status.held_status\\[148\\]$_DFFE_PP_",
  "u_status.held_status\\[147\\]$_DFFE_PP_",
  "u_status.held_status\\[146\\]$_DFFE_PP_",
  "u_status.held_status\\[145\\]$_DFFE_PP_",
  "u_status.held_status\\[144\\]$_DFFE_PP_",
  "u_status.held_status\\[143\\]$_DFFE_PP_",
  "u_status.held_status\\[142\\]$_DFFE_PP_",
  "u_status.held_status\\[141\\]$_DFFE_PP_",
  "u_status.held_status\\[140\\]$_DFFE_PP_",
  "u_status.held_status\\[139\\]$_DFFE_PP_",
  "u_status.held_status\\[138\\]$_DFFE_PP_",
  "u_status.held_status\\[137\\]$_DFFE_PP_",
  "u_status.held_status\\[136\\]$_DFFE_PP_",
  "u_status.held_status\\[135\\]$_DFFE_PP_",
  "u_status.held_status\\[134\\]$_DFFE_PP_",
  "u_status.held_status\\[133\\]$_DFFE_PP_",
  "u_status.held_status\\[132\\]$_DFFE_PP_",
  "u_status.held_status\\[131\\]$_DFFE_PP_",
  "u_status.held_status\\[130\\]$_DFFE_PP_",
  "u_status.held_status\\[129\\]$_DFFE_PP_",
  "u_status.held_status\\[128\\]$_DFFE_PP_",
  "u_status.held_status\\[127\\]$_DFFE_PP_",
  "u_status.held_status\\[126\\]$_DFFE_PP_",
  "u_status.held_status\\[125\\]$_DFFE_PP_",
  "u_status.held_status\\[124\\]$_DFFE_PP_",
  "u_status.held_status\\[123\\]$_DFFE_PP_",
  "u_status.held_status\\[122\\]$_DFFE_PP_",
  "_65618_",
  "_58270_",
  "_58049_",
  "_58034_",
  "_58013_",
  "_57995_",
  "_57980_",
  "_57946_",
  "_57928_",
  "_57920_",
  "_57908_",
  "_57903_",
  "_58243_",
  "_57899_",
  "_57894_",
  "_57890_",
  "_57886_",
  "_57881_",
  "_57877_",
  "_57873_",
  "_57868_",
  "_57863_",
  "_57858_",
  "_58215_",
  "_57851_",
  "_65605_",
  "_58192_",
  "_58167_",
  "_58142_",
  "_58118_",
  "_58101_",
  "_58083_",
  "_58066_",
  "u_tracker.peak_value\\[0\\]$_DFFE_PP__4260",
  "u_tracker.peak_value\\[100\\]$_DFFE_PP__4261",
  "u_tracker.peak_value\\[101\\]$_DFFE_PP__4262",
  "u_tracker.peak_value\\[102\\]$_DFFE_PP__4263",
  "u_tracker.peak_value\\[103\\]$_DFFE_PP__4264",
  "u_tracker.peak_value\\[104\\]$_DFFE_PP__4265",
  "u_tracker.peak_value\\[105\\]$_DFFE_PP__4266",
  "u_tracker.peak_value\\[106\\]$_DFFE_PP__4267",
  "u_tracker.peak_value\\[107\\]$_DFFE_PP__4268",
  "u_tracker.peak_value\\[108\\]$_DFFE_PP__4269",
  "u_tracker.peak_value\\[109\\]$_DFFE_PP__4270",
  "u_tracker.peak_value\\[10\\]$_DFFE_PP__4271",
  "u_tracker.peak_value\\[110\\]$_DFFE_PP__4272",
  "u_tracker.peak_value\\[111\\]$_DFFE_PP__4273",
  "u_tracker.peak_value\\[112\\]$_DFFE_PP__4274",
  "u_tracker.peak_value\\[113\\]$_DFFE_PP__4275",
  "u_tracker.peak_value\\[114\\]$_DFFE_PP__4276",
  "u_tracker.peak_value\\[115\\]$_DFFE_PP__4277",
  "u_tracker.peak_value\\[116\\]$_DFFE_PP__4278",
  "u_tracker.peak_value\\[117\\]$_DFFE_PP__4279",
  "u_tracker.peak_value\\[118\\]$_DFFE_PP__4280",
  "u_tracker.peak_value\\[119\\]$_DFFE_PP__4281",
  "u_tracker.peak_value\\[11\\]$_DFFE_PP__4282",
  "u_tracker.peak_value\\[120\\]$_DFFE_PP__4283",
  "u_tracker.peak_value\\[121\\]$_DFFE_PP__4284",
  "u_tracker.peak_value\\[122\\]$_DFFE_PP__4285",
  "u_tracker.peak_value\\[123\\]$_DFFE_PP__4286",
  "u_tracker.peak_value\\[124\\]$_DFFE_PP__4287",
  "u_tracker.peak_value\\[125\\]$_DFFE_PP__4288",
  "u_tracker.peak_value\\[126\\]$_DFFE_PP__4289",
  "u_tracker.peak_value\\[127\\]$_DFFE_PP__4290",
  "u_tracker.peak_value\\[12\\]$_DFFE_PP__4291",
  "u_tracker.peak_value\\[13\\]$_DFFE_PP__4292",
  "u_tracker.peak_value\\[14\\]$_DFFE_PP__4293",
  "u_tracker.peak_value\\[15\\]$_DFFE_PP__4294",
  "u_tracker.peak_value\\[16\\]$_DFFE_PP__4295",
  "u_tracker.peak_value\\[17\\]$_DFFE_PP__4296",
  "u_tracker.peak_value\\[18\\]$_DFFE_PP__4297",
  "u_tracker.peak_value\\[19\\]$_DFFE_PP__4298",
  "u_tracker.peak_value\\[1\\]$_DFFE_PP__4299",
  "u_tracker.peak_value\\[20\\]$_DFFE_PP__4300",
  "u_tracker.peak_value\\[21\\]$_DFFE_PP__4301",
  "u_tracker.peak_value\\[22\\]$_DFFE_PP__4302",
  "u_tracker.peak_value\\[23\\]$_DFFE_PP__4303",
  "u_tracker.peak_value\\[24\\]$_DFFE_PP__4304",
  "u_tracker.peak_value\\[25\\]$_DFFE_PP__4305",
  "u_tracker.peak_value\\[26\\]$_DFFE_PP__4306",
  "u_tracker.peak_value\\[27\\]$_DFFE_PP__4307",
  "u_tracker.peak_value\\[28\\]$_DFFE_PP__4308",
  "u_tracker.peak_value\\[29\\]$_DFFE_PP__4309",
  "u_tracker.peak_value\\[2\\]$_DFFE_PP__4310",
  "u_tracker.peak_value\\[30\\]$_DFFE_PP__4311",
  "u_tracker.peak_value\\[31\\]$_DFFE_PP__4312",
  "u_tracker.peak_value\\[32\\]$_DFFE_PP__4313",
  "u_tracker.peak_value\\[33\\]$_DFFE_PP__4314",
  "u_tracker.peak_value\\[34\\]$_DFFE_PP__4315",
  "u_tracker.peak_value\\[35\\]$_DFFE_PP__4316",
  "u_tracker.peak_value\\[36\\]$_DFFE_PP__4317",
  "u_tracker.peak_value\\[37\\]$_DFFE_PP__4318",
  "u_tracker.peak_value\\[38\\]$_DFFE_PP__4319",
  "u_tracker.peak_value\\[39\\]$_DFFE_PP__4320",
  "u_tracker.peak_value\\[3\\]$_DFFE_PP__4321",
  "u_tracker.peak_value\\[40\\]$_DFFE_PP__4322",
  "u_tracker.peak_value\\[41\\]$_DFFE_PP__4323",
  "u_tracker.peak_value\\[42\\]$_DFFE_PP__4324",
  "u_tracker.peak_value\\[43\\]$_DFFE_PP__4325",
  "u_tracker.peak_value\\[44\\]$_DFFE_PP__4326",
  "u_tracker.peak_value\\[45\\]$_DFFE_PP__4327",
  "u_tracker.peak_value\\[46\\]$_DFFE_PP__4328",
  "u_tracker.peak_value\\[47\\]$_DFFE_PP__4329",
  "u_tracker.peak_value\\[48\\]$_DFFE_PP__4330",
  "u_tracker.peak_value\\[49\\]$_DFFE_PP__4331",
  "u_tracker.peak_value\\[4\\]$_DFFE_PP__4332",
  "u_tracker.peak_value\\[50\\]$_DFFE_PP__4333",
  "u_tracker.peak_value\\[51\\]$_DFFE_PP__4334",
  "u_tracker.peak_value\\[52\\]$_DFFE_PP__4335",
  "u_tracker.peak_value\\[53\\]$_DFFE_PP__4336",
  "u_tracker.peak_value\\[54\\]$_DFFE_PP__4337",
  "u_tracker.peak_value\\[55\\]$_DFFE_PP__4338",
  "u_tracker.peak_value\\[56\\]$_DFFE_PP__4339",
  "u_tracker.peak_value\\[57\\]$_DFFE_PP__4340",
  "u_tracker.peak_value\\[58\\]$_DFFE_PP__4341",
  "u_tracker.peak_value\\[59\\]$_DFFE_PP__4342",
  "u_tracker.peak_value\\[5\\]$_DFFE_PP__4343",
  "u_tracker.peak_value\\[60\\]$_DFFE_PP__4344",
  "u_tracker.peak_value\\[61\\]$_DFFE_PP__4345",
  "u_tracker.peak_value\\[62\\]$_DFFE_PP__4346",
  "u_tracker.peak_value\\[63\\]$_DFFE_PP__4347",
  "u_tracker.peak_value\\[64\\]$_DFFE_PP__4348",
  "u_tracker.peak_value\\[65\\]$_DFFE_PP__4349",
  "u_tracker.peak_value\\[66\\]$_DFFE_PP__4350",
  "u_tracker.peak_value\\[67\\]$_DFFE_PP__4351",
  "u_tracker.peak_value\\[68\\]$_DFFE_PP__4352",
  "u_tracker.peak_value\\[69\\]$_DFFE_PP__4353",
  "u_tracker.peak_value\\[6\\]$_DFFE_PP__4354",
  "u_tracker.peak_value\\[70\\]$_DFFE_PP__4355",
  "u_tracker.peak_value\\[71\\]$_DFFE_PP__4356",
  "u_tracker.peak_value\\[72\\]$_DFFE_PP__4357",
  "u_tracker.peak_value\\[73\\]$_DFFE_PP__4358",
  "u_tracker.peak_value\\[74\\]$_DFFE_PP__4359",
  "u_tracker.peak_value\\[75\\]$_DFFE_PP__4360",
  "u_tracker.peak_value\\[76\\]$_DFFE_PP__4361",
  "u_tracker.peak_value\\[77\\]$_DFFE_PP__4362",
  "u_tracker.peak_value\\[78\\]$_DFFE_PP__4363",
  "u_tracker.peak_value\\[79\\]$_DFFE_PP__4364",
  "u_tracker.peak_value\\[7\\]$_DFFE_PP__4365",
  "u_tracker.peak_value\\[80\\]$_DFFE_PP__4366",
  "u_tracker.peak_value\\[81\\]$_DFFE_PP__4367",
  "u_tracker.peak_value\\[82\\]$_DFFE_PP__4368",
  "u_tracker.peak_value\\[83\\]$_DFFE_PP__4369",
  "u_tracker.peak_value\\[84\\]$_DFFE_PP__4370",
  "u_tracker.peak_value\\[85\\]$_DFFE_PP__4371",
  "u_tracker.peak_value\\[86\\]$_DFFE_PP__4372",
  "u_tracker.peak_value\\[87\\]$_DFFE_PP__4373",
  "u_tracker.peak_value\\[88\\]$_DFFE_PP__4374",
  "u_tracker.peak_value\\[89\\]$_DFFE_PP__4375",
  "u_tracker.peak_value\\[8\\]$_DFFE_PP__4376",
  "u_tracker.peak_value\\[90\\]$_DFFE_PP__4377",
  "u_tracker.peak_value\\[91\\]$_DFFE_PP__4378",
  "u_tracker.peak_value\\[92\\]$_DFFE_PP__4379",
  "u_tracker.peak_value\\[93\\]$_DFFE_PP__4380",
  "u_tracker.peak_value\\[94\\]$_DFFE_PP__4381",
  "u_tracker.peak_value\\[95\\]$_DFFE_PP__4382",
  "u_tracker.peak_value\\[96\\]$_DFFE_PP__4383",
  "u_tracker.peak_value\\[97\\]$_DFFE_PP__4384",
  "u_tracker.peak_value\\[98\\]$_DFFE_PP__4385",
  "u_tracker.peak_value\\[99\\]$_DFFE_PP__4386",
  "u_tracker.peak_value\\[9\\]$_DFFE_PP__4387",
  "_65617_",
  "_58269_",
  "_58048_",
  "_58033_",
  "_58012_",
  "_57994_",
  "_57981_",
  "_57979_",
  "_57947_",
  "_57945_",
  "_57927_",
  "_57926_",
  "_57919_",
  "_57906_",
  "_57901_",
  "_58242_",
  "_57897_",
  "_57892_",
  "_57889_",
  "_57888_",
  "_57884_",
  "_57879_",
  "_57875_",
  "_57872_",
  "_57871_",
  "_57867_",
  "_57865_",
  "_57861_",
  "_57856_",
  "_58214_",
  "_57847_",
  "_65603_",
  "_58191_",
  "_58168_",
  "_58166_",
  "_58141_",
  "_58117_",
  "_58102_",
  "_58100_",
  "_58084_",
  "_58082_",
  "_58065_",
  "_58255_",
  "_58258_",
  "_58252_",
  "_58268_",
  "_58042_",
  "_58047_",
  "_58029_",
  "_58032_",
  "_58027_",
  "_58004_",
  "_58011_",
  "_57977_",
  "_57993_",
  "_57976_",
  "_57937_",
  "_57944_",
  "_57930_",
  "_57925_",
  "_57917_",
  "_57918_",
  "_58225_",
  "_58228_",
  "_58223_",
  "_58241_",
  "place18084",
  "place18088",
  "_58208_",
  "_58201_",
  "_58213_",
  "_58173_",
  "_58190_",
  "_58161_",
  "_58165_",
  "_58157_",
  "_58138_",
  "_58140_",
  "_58135_",
  "_58109_",
  "_58116_",
  "_58091_",
  "_58099_",
  "_58073_",
  "_58080_",
  "_58071_",
  "_58081_",
  "_58060_",
  "_58064_",
  "_58058_",
  "_58260_",
  "_58041_",
  "_58046_",
  "_58031_",
  "_58010_",
  "_58007_",
  "_57990_",
  "_57992_",
  "_57975_",
  "place18089",
  "place18085",
  "_58231_",
  "_58233_",
  "_58207_",
  "_58204_",
  "_58200_",
  "_58172_",
  "_58189_",
  "_58180_",
  "_58164_",
  "_58134_",
  "_58105_",
  "_58108_",
  "_58113_",
  "_58111_",
  "_58087_",
  "_58090_",
  "_58096_",
  "_58098_",
  "_58094_",
  "place19551",
  "_58057_",
  "_57971_",
  "place19555",
  "place18086",
  "_58196_",
  "_58199_",
  "u_tracker.peak_value\\[0\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[100\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[101\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[102\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[103\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[104\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[105\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[106\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[107\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[108\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[109\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[10\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[110\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[111\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[112\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[113\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[114\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[115\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[116\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[117\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[118\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[119\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[11\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[120\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[121\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[122\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[123\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[124\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[125\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[126\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[127\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[12\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[13\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[14\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[15\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[16\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[17\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[18\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[19\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[1\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[20\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[21\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[22\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[23\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[24\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[25\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[26\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[27\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[28\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[29\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[2\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[30\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[31\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[32\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[33\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[34\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[35\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[36\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[37\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[38\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[39\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[3\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[40\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[41\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[42\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[43\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[44\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[45\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[46\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[47\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[48\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[49\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[4\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[50\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[51\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[52\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[53\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[54\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[55\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[56\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[57\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[58\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[59\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[5\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[60\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[61\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[62\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[63\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[64\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[65\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[66\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[67\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[68\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[69\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[6\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[70\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[71\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[72\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[73\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[74\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[75\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[76\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[77\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[78\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[79\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[7\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[80\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[81\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[82\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[83\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[84\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[85\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[86\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[87\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[88\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[89\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[8\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[90\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[91\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[92\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[93\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[94\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[95\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[96\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[97\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[98\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[99\\]$_DFFE_PP_",
  "u_tracker.peak_value\\[9\\]$_DFFE_PP_",
]
reason = "the cells that the functional ECO adds, removes or renames, written by eco/frozen_except.py from the stage's list of changes"

# Size of the change. Estimate before the first run: 911 new gates, 256 new flops, 128 tie
# cells and about 400 buffers, delay cells, clock leaves and diodes from the repair, with 288
# cells swept and the 128 peak registers renamed; about 2,100 nets rerouted.
# Estimate before the run of the smaller change (the new flops of a clock leaf share one tie
# cell, the repair round buffers by length at 600 um instead of 400): 1,692 cells from the
# functional stage (its placement probe), about 110 buffers and 20 hold cells from the
# repair round and about 30 from the timing round, about 1,850 cells added, 416 removed;
# about 3,700 nets rerouted, since the router also moves the wires of neighbours.
[[goal]]
figure = "cells_added"
max = 2000.0

[[goal]]
figure = "cells_removed"
max = 500.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 2600.0

# The kit's extra DRC rules run on one core (over an hour on the partition, which passed
# them in runs/channel_signoff_1.rst); they stay out of the working runs, as at a release.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the hardened partition, from its own flow run
[[macro]]
name = "aperture_channel"
lef = "build/flow/aperture_channel/views/final/aperture_channel.lef"
gds = "build/flow/aperture_channel/results/ihp-sg13g2/aperture_channel/base/6_final.gds"
lib = { slow = "build/flow/aperture_channel/views/final/aperture_channel_slow.lib", typical = "build/flow/aperture_channel/views/final/aperture_channel_typ.lib", fast = "build/flow/aperture_channel/views/final/aperture_channel_fast.lib" }

[[mode]]
name = "func_a"
sdc = ["constraints/lamoille_bc.func_a.sdc"]

[[mode]]
name = "func_b"
sdc = ["constraints/lamoille_bc.func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lamoille_bc.shift.sdc"]

[timing]
max_delay_ns = 7.2727

# AXI4-Lite answers only OKAY and SLVERR, so bit 0 of each response is always low, and
# registers are word-aligned, so address bits 1:0 are not decoded.
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits at word-aligned addresses, and address bits 1:0 are ignored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the place-and-route flow, and the RTL ties the scan outputs low"

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["mode_select"]
reason = "the mode register's clock select, taken into the clk_a and clk_b halves of the clock mux by two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_mux.busy_a", "u_clock_mux.busy_b"]
reason = "break-before-make handshake between the clk_a and clk_b halves of the clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["running_a", "running_b"]
reason = "the clock gate enables, single flops never high together, synchronized into aclk for the source field of MODE"

# configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge", "u_config.core_ready", "u_status.request", "u_status.acknowledge"]
reason = "toggle request and acknowledge of the configuration and status handshakes, and the ready flag of the clk_core side"

[[crossing]]
scheme = "qualified"
from = ["u_config.held_settings", "u_config.held_offsets", "u_config.held_toggles"]
reason = "held in aclk from the send until the acknowledge returns, and taken into clk_core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.held_status"]
reason = "held in clk_core from the send until the acknowledge returns, and taken into aclk only on the synchronized request"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["aresetn"]
to = ["u_regs.guard*"]
reason = "aresetn blocks the mode register's write enable through two flops that only rst_n resets"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func_a", "func_b"]
reason = "asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive in shift, and the raw resets reach only the synchronizer flops"
