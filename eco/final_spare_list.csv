# Spare cells, written by flow/spare_list.py (make spare-list); not edited by hand
# Start layout: build/xpic_final_eco1/final/xpic.def, 55115 logic cells; 500 cells listed (467 spares, 30 ties, 3 reserved)
# Mix: the cells that ECO 1 added to both revisions (routed ECO netlists less their start netlists,
# fill and ties left out), by kind, a gate of n inputs counted as n - 1 two-input gates. Each kind
# takes at least 0.0333 of the spares, and the others share the rest in ECO 1's proportions.
# A kind's masters are ECO 1's most used sizes up to 85% of that kind (at most four).
# The difference column is the synthesized difference, the same for both revisions; the ECO_1_added
# column counts both revisions' routed ECO 1 cells, the difference included.
#   kind           difference  ECO_1_added  share   spares
#   scan_flop              54          108  0.0413      19
#   clock_gate              2            4  0.0333      16
#   clock_buffer            0           64  0.0333      16
#   delay                   0           58  0.0333      16
#   inverter               15          174  0.0665      31
#   buffer                  0          504  0.1926      90
#   xor                    16           32  0.0333      16
#   mux                     0            0  0.0333      15
#   aoi_oai               264          523  0.1999      93
#   gate                  387          784  0.2997     140
#   diode                   0            0  0.0333      15
#   total                 738         2251  1.0000     467
# Clusters: priority points in the phase loops, the register file and the LMS units (18 spares each), and a 185 um grid elsewhere.
# The register-file cluster sits at its read-back register's bit 13 and holds the reserved ID read gates.
cluster,name,master,kind,x_um,y_um,area,anchor
spare_c000,spare_c000_tie,sky130_fd_sc_hd__conb_1,tie,519.06,123.66,grid,
spare_c000,spare_c000_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,519.06,123.66,grid,
spare_c000,spare_c000_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,519.06,123.66,grid,
spare_c000,spare_c000_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,519.06,123.66,grid,
spare_c000,spare_c000_03,sky130_fd_sc_hd__inv_2,inverter,519.06,123.66,grid,
spare_c000,spare_c000_04,sky130_fd_sc_hd__buf_2,buffer,519.06,123.66,grid,
spare_c000,spare_c000_05,sky130_fd_sc_hd__buf_2,buffer,519.06,123.66,grid,
spare_c000,spare_c000_06,sky130_fd_sc_hd__buf_4,buffer,519.06,123.66,grid,
spare_c000,spare_c000_07,sky130_fd_sc_hd__mux2_1,mux,519.06,123.66,grid,
spare_c000,spare_c000_08,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,123.66,grid,
spare_c000,spare_c000_09,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,123.66,grid,
spare_c000,spare_c000_10,sky130_fd_sc_hd__nand2_1,gate,519.06,123.66,grid,
spare_c000,spare_c000_11,sky130_fd_sc_hd__nand2_1,gate,519.06,123.66,grid,
spare_c000,spare_c000_12,sky130_fd_sc_hd__nand2b_1,gate,519.06,123.66,grid,
spare_c000,spare_c000_13,sky130_fd_sc_hd__nand2b_1,gate,519.06,123.66,grid,
spare_c000,spare_c000_14,sky130_fd_sc_hd__diode_2,diode,519.06,123.66,grid,
spare_c001,spare_c001_tie,sky130_fd_sc_hd__conb_1,tie,704.06,123.66,grid,
spare_c001,spare_c001_00,sky130_fd_sc_hd__inv_1,inverter,704.06,123.66,grid,
spare_c001,spare_c001_01,sky130_fd_sc_hd__buf_2,buffer,704.06,123.66,grid,
spare_c001,spare_c001_02,sky130_fd_sc_hd__buf_4,buffer,704.06,123.66,grid,
spare_c001,spare_c001_03,sky130_fd_sc_hd__buf_1,buffer,704.06,123.66,grid,
spare_c001,spare_c001_04,sky130_fd_sc_hd__xor2_1,xor,704.06,123.66,grid,
spare_c001,spare_c001_05,sky130_fd_sc_hd__a21o_1,aoi_oai,704.06,123.66,grid,
spare_c001,spare_c001_06,sky130_fd_sc_hd__a21o_1,aoi_oai,704.06,123.66,grid,
spare_c001,spare_c001_07,sky130_fd_sc_hd__o21ai_0,aoi_oai,704.06,123.66,grid,
spare_c001,spare_c001_08,sky130_fd_sc_hd__a21oi_1,aoi_oai,704.06,123.66,grid,
spare_c001,spare_c001_09,sky130_fd_sc_hd__o21a_1,aoi_oai,704.06,123.66,grid,
spare_c001,spare_c001_10,sky130_fd_sc_hd__nand2_1,gate,704.06,123.66,grid,
spare_c001,spare_c001_11,sky130_fd_sc_hd__nand2_1,gate,704.06,123.66,grid,
spare_c001,spare_c001_12,sky130_fd_sc_hd__nand2b_1,gate,704.06,123.66,grid,
spare_c001,spare_c001_13,sky130_fd_sc_hd__nand2b_1,gate,704.06,123.66,grid,
spare_c001,spare_c001_14,sky130_fd_sc_hd__and2_1,gate,704.06,123.66,grid,
spare_c002,spare_c002_tie,sky130_fd_sc_hd__conb_1,tie,519.06,308.66,grid,
spare_c002,spare_c002_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,519.06,308.66,grid,
spare_c002,spare_c002_01,sky130_fd_sc_hd__clkbuf_4,clock_buffer,519.06,308.66,grid,
spare_c002,spare_c002_02,sky130_fd_sc_hd__clkbuf_1,clock_buffer,519.06,308.66,grid,
spare_c002,spare_c002_03,sky130_fd_sc_hd__inv_2,inverter,519.06,308.66,grid,
spare_c002,spare_c002_04,sky130_fd_sc_hd__buf_2,buffer,519.06,308.66,grid,
spare_c002,spare_c002_05,sky130_fd_sc_hd__buf_2,buffer,519.06,308.66,grid,
spare_c002,spare_c002_06,sky130_fd_sc_hd__buf_4,buffer,519.06,308.66,grid,
spare_c002,spare_c002_07,sky130_fd_sc_hd__xnor2_1,xor,519.06,308.66,grid,
spare_c002,spare_c002_08,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,308.66,grid,
spare_c002,spare_c002_09,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,308.66,grid,
spare_c002,spare_c002_10,sky130_fd_sc_hd__nand2_1,gate,519.06,308.66,grid,
spare_c002,spare_c002_11,sky130_fd_sc_hd__nand2_1,gate,519.06,308.66,grid,
spare_c002,spare_c002_12,sky130_fd_sc_hd__nand2_1,gate,519.06,308.66,grid,
spare_c002,spare_c002_13,sky130_fd_sc_hd__nand2b_1,gate,519.06,308.66,grid,
spare_c002,spare_c002_14,sky130_fd_sc_hd__nand2b_1,gate,519.06,308.66,grid,
spare_c003,spare_c003_tie,sky130_fd_sc_hd__conb_1,tie,704.06,308.66,grid,
spare_c003,spare_c003_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,704.06,308.66,grid,
spare_c003,spare_c003_01,sky130_fd_sc_hd__dlygate4sd3_1,delay,704.06,308.66,grid,
spare_c003,spare_c003_02,sky130_fd_sc_hd__inv_4,inverter,704.06,308.66,grid,
spare_c003,spare_c003_03,sky130_fd_sc_hd__buf_2,buffer,704.06,308.66,grid,
spare_c003,spare_c003_04,sky130_fd_sc_hd__buf_1,buffer,704.06,308.66,grid,
spare_c003,spare_c003_05,sky130_fd_sc_hd__mux2_1,mux,704.06,308.66,grid,
spare_c003,spare_c003_06,sky130_fd_sc_hd__a21o_1,aoi_oai,704.06,308.66,grid,
spare_c003,spare_c003_07,sky130_fd_sc_hd__a21o_1,aoi_oai,704.06,308.66,grid,
spare_c003,spare_c003_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,704.06,308.66,grid,
spare_c003,spare_c003_09,sky130_fd_sc_hd__nand2_1,gate,704.06,308.66,grid,
spare_c003,spare_c003_10,sky130_fd_sc_hd__nand2_1,gate,704.06,308.66,grid,
spare_c003,spare_c003_11,sky130_fd_sc_hd__nand2b_1,gate,704.06,308.66,grid,
spare_c003,spare_c003_12,sky130_fd_sc_hd__nand2b_1,gate,704.06,308.66,grid,
spare_c003,spare_c003_13,sky130_fd_sc_hd__and2_1,gate,704.06,308.66,grid,
spare_c003,spare_c003_14,sky130_fd_sc_hd__diode_2,diode,704.06,308.66,grid,
spare_c004,spare_c004_tie,sky130_fd_sc_hd__conb_1,tie,149.06,493.66,grid,
spare_c004,spare_c004_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,149.06,493.66,grid,
spare_c004,spare_c004_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,149.06,493.66,grid,
spare_c004,spare_c004_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,149.06,493.66,grid,
spare_c004,spare_c004_03,sky130_fd_sc_hd__inv_2,inverter,149.06,493.66,grid,
spare_c004,spare_c004_04,sky130_fd_sc_hd__inv_1,inverter,149.06,493.66,grid,
spare_c004,spare_c004_05,sky130_fd_sc_hd__buf_2,buffer,149.06,493.66,grid,
spare_c004,spare_c004_06,sky130_fd_sc_hd__buf_2,buffer,149.06,493.66,grid,
spare_c004,spare_c004_07,sky130_fd_sc_hd__buf_4,buffer,149.06,493.66,grid,
spare_c004,spare_c004_08,sky130_fd_sc_hd__mux2_1,mux,149.06,493.66,grid,
spare_c004,spare_c004_09,sky130_fd_sc_hd__a21o_1,aoi_oai,149.06,493.66,grid,
spare_c004,spare_c004_10,sky130_fd_sc_hd__a21oi_1,aoi_oai,149.06,493.66,grid,
spare_c004,spare_c004_11,sky130_fd_sc_hd__nand2_1,gate,149.06,493.66,grid,
spare_c004,spare_c004_12,sky130_fd_sc_hd__nand2_1,gate,149.06,493.66,grid,
spare_c004,spare_c004_13,sky130_fd_sc_hd__nand2b_1,gate,149.06,493.66,grid,
spare_c004,spare_c004_14,sky130_fd_sc_hd__nand2b_1,gate,149.06,493.66,grid,
spare_c005,spare_c005_tie,sky130_fd_sc_hd__conb_1,tie,334.06,493.66,grid,
spare_c005,spare_c005_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,334.06,493.66,grid,
spare_c005,spare_c005_01,sky130_fd_sc_hd__clkbuf_16,clock_buffer,334.06,493.66,grid,
spare_c005,spare_c005_02,sky130_fd_sc_hd__buf_2,buffer,334.06,493.66,grid,
spare_c005,spare_c005_03,sky130_fd_sc_hd__buf_4,buffer,334.06,493.66,grid,
spare_c005,spare_c005_04,sky130_fd_sc_hd__buf_1,buffer,334.06,493.66,grid,
spare_c005,spare_c005_05,sky130_fd_sc_hd__xor2_1,xor,334.06,493.66,grid,
spare_c005,spare_c005_06,sky130_fd_sc_hd__a21o_1,aoi_oai,334.06,493.66,grid,
spare_c005,spare_c005_07,sky130_fd_sc_hd__a21o_1,aoi_oai,334.06,493.66,grid,
spare_c005,spare_c005_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,334.06,493.66,grid,
spare_c005,spare_c005_09,sky130_fd_sc_hd__o21a_1,aoi_oai,334.06,493.66,grid,
spare_c005,spare_c005_10,sky130_fd_sc_hd__nand2_1,gate,334.06,493.66,grid,
spare_c005,spare_c005_11,sky130_fd_sc_hd__nand2_1,gate,334.06,493.66,grid,
spare_c005,spare_c005_12,sky130_fd_sc_hd__nand2b_1,gate,334.06,493.66,grid,
spare_c005,spare_c005_13,sky130_fd_sc_hd__nand2b_1,gate,334.06,493.66,grid,
spare_c005,spare_c005_14,sky130_fd_sc_hd__diode_2,diode,334.06,493.66,grid,
spare_c006,spare_c006_tie,sky130_fd_sc_hd__conb_1,tie,596.39,466.48,LMS units,
spare_c006,spare_c006_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,596.39,466.48,LMS units,
spare_c006,spare_c006_01,sky130_fd_sc_hd__dlygate4sd3_1,delay,596.39,466.48,LMS units,
spare_c006,spare_c006_02,sky130_fd_sc_hd__inv_2,inverter,596.39,466.48,LMS units,
spare_c006,spare_c006_03,sky130_fd_sc_hd__inv_1,inverter,596.39,466.48,LMS units,
spare_c006,spare_c006_04,sky130_fd_sc_hd__buf_2,buffer,596.39,466.48,LMS units,
spare_c006,spare_c006_05,sky130_fd_sc_hd__buf_2,buffer,596.39,466.48,LMS units,
spare_c006,spare_c006_06,sky130_fd_sc_hd__buf_4,buffer,596.39,466.48,LMS units,
spare_c006,spare_c006_07,sky130_fd_sc_hd__xnor2_1,xor,596.39,466.48,LMS units,
spare_c006,spare_c006_08,sky130_fd_sc_hd__mux2_1,mux,596.39,466.48,LMS units,
spare_c006,spare_c006_09,sky130_fd_sc_hd__a21o_1,aoi_oai,596.39,466.48,LMS units,
spare_c006,spare_c006_10,sky130_fd_sc_hd__a21o_1,aoi_oai,596.39,466.48,LMS units,
spare_c006,spare_c006_11,sky130_fd_sc_hd__a21o_1,aoi_oai,596.39,466.48,LMS units,
spare_c006,spare_c006_12,sky130_fd_sc_hd__nand2_1,gate,596.39,466.48,LMS units,
spare_c006,spare_c006_13,sky130_fd_sc_hd__nand2_1,gate,596.39,466.48,LMS units,
spare_c006,spare_c006_14,sky130_fd_sc_hd__nand2_1,gate,596.39,466.48,LMS units,
spare_c006,spare_c006_15,sky130_fd_sc_hd__nand2b_1,gate,596.39,466.48,LMS units,
spare_c006,spare_c006_16,sky130_fd_sc_hd__nand2b_1,gate,596.39,466.48,LMS units,
spare_c006,spare_c006_17,sky130_fd_sc_hd__and2_1,gate,596.39,466.48,LMS units,
spare_c007,spare_c007_tie,sky130_fd_sc_hd__conb_1,tie,779.93,466.48,LMS units,
spare_c007,spare_c007_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,779.93,466.48,LMS units,
spare_c007,spare_c007_01,sky130_fd_sc_hd__clkbuf_4,clock_buffer,779.93,466.48,LMS units,
spare_c007,spare_c007_02,sky130_fd_sc_hd__clkbuf_1,clock_buffer,779.93,466.48,LMS units,
spare_c007,spare_c007_03,sky130_fd_sc_hd__buf_2,buffer,779.93,466.48,LMS units,
spare_c007,spare_c007_04,sky130_fd_sc_hd__buf_2,buffer,779.93,466.48,LMS units,
spare_c007,spare_c007_05,sky130_fd_sc_hd__buf_4,buffer,779.93,466.48,LMS units,
spare_c007,spare_c007_06,sky130_fd_sc_hd__buf_1,buffer,779.93,466.48,LMS units,
spare_c007,spare_c007_07,sky130_fd_sc_hd__a21o_1,aoi_oai,779.93,466.48,LMS units,
spare_c007,spare_c007_08,sky130_fd_sc_hd__a21o_1,aoi_oai,779.93,466.48,LMS units,
spare_c007,spare_c007_09,sky130_fd_sc_hd__o21ai_0,aoi_oai,779.93,466.48,LMS units,
spare_c007,spare_c007_10,sky130_fd_sc_hd__a21oi_1,aoi_oai,779.93,466.48,LMS units,
spare_c007,spare_c007_11,sky130_fd_sc_hd__o21a_1,aoi_oai,779.93,466.48,LMS units,
spare_c007,spare_c007_12,sky130_fd_sc_hd__nand2_1,gate,779.93,466.48,LMS units,
spare_c007,spare_c007_13,sky130_fd_sc_hd__nand2_1,gate,779.93,466.48,LMS units,
spare_c007,spare_c007_14,sky130_fd_sc_hd__nand2_1,gate,779.93,466.48,LMS units,
spare_c007,spare_c007_15,sky130_fd_sc_hd__nand2b_1,gate,779.93,466.48,LMS units,
spare_c007,spare_c007_16,sky130_fd_sc_hd__nand2b_1,gate,779.93,466.48,LMS units,
spare_c007,spare_c007_17,sky130_fd_sc_hd__diode_2,diode,779.93,466.48,LMS units,
spare_c008,spare_c008_tie,sky130_fd_sc_hd__conb_1,tie,1074.06,493.66,grid,
spare_c008,spare_c008_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,1074.06,493.66,grid,
spare_c008,spare_c008_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,1074.06,493.66,grid,
spare_c008,spare_c008_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,1074.06,493.66,grid,
spare_c008,spare_c008_03,sky130_fd_sc_hd__inv_2,inverter,1074.06,493.66,grid,
spare_c008,spare_c008_04,sky130_fd_sc_hd__buf_2,buffer,1074.06,493.66,grid,
spare_c008,spare_c008_05,sky130_fd_sc_hd__buf_4,buffer,1074.06,493.66,grid,
spare_c008,spare_c008_06,sky130_fd_sc_hd__mux2_1,mux,1074.06,493.66,grid,
spare_c008,spare_c008_07,sky130_fd_sc_hd__a21o_1,aoi_oai,1074.06,493.66,grid,
spare_c008,spare_c008_08,sky130_fd_sc_hd__a21o_1,aoi_oai,1074.06,493.66,grid,
spare_c008,spare_c008_09,sky130_fd_sc_hd__nand2_1,gate,1074.06,493.66,grid,
spare_c008,spare_c008_10,sky130_fd_sc_hd__nand2b_1,gate,1074.06,493.66,grid,
spare_c008,spare_c008_11,sky130_fd_sc_hd__nand2b_1,gate,1074.06,493.66,grid,
spare_c008,spare_c008_12,sky130_fd_sc_hd__and2_1,gate,1074.06,493.66,grid,
spare_c008,spare_c008_13,sky130_fd_sc_hd__diode_2,diode,1074.06,493.66,grid,
spare_c009,spare_c009_tie,sky130_fd_sc_hd__conb_1,tie,1308.09,514.08,phase loops,
spare_c009,spare_c009_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,1308.09,514.08,phase loops,
spare_c009,spare_c009_01,sky130_fd_sc_hd__inv_1,inverter,1308.09,514.08,phase loops,
spare_c009,spare_c009_02,sky130_fd_sc_hd__buf_2,buffer,1308.09,514.08,phase loops,
spare_c009,spare_c009_03,sky130_fd_sc_hd__buf_2,buffer,1308.09,514.08,phase loops,
spare_c009,spare_c009_04,sky130_fd_sc_hd__buf_2,buffer,1308.09,514.08,phase loops,
spare_c009,spare_c009_05,sky130_fd_sc_hd__buf_4,buffer,1308.09,514.08,phase loops,
spare_c009,spare_c009_06,sky130_fd_sc_hd__buf_1,buffer,1308.09,514.08,phase loops,
spare_c009,spare_c009_07,sky130_fd_sc_hd__xor2_1,xor,1308.09,514.08,phase loops,
spare_c009,spare_c009_08,sky130_fd_sc_hd__xnor2_1,xor,1308.09,514.08,phase loops,
spare_c009,spare_c009_09,sky130_fd_sc_hd__a21o_1,aoi_oai,1308.09,514.08,phase loops,
spare_c009,spare_c009_10,sky130_fd_sc_hd__a21o_1,aoi_oai,1308.09,514.08,phase loops,
spare_c009,spare_c009_11,sky130_fd_sc_hd__o21ai_0,aoi_oai,1308.09,514.08,phase loops,
spare_c009,spare_c009_12,sky130_fd_sc_hd__a21oi_1,aoi_oai,1308.09,514.08,phase loops,
spare_c009,spare_c009_13,sky130_fd_sc_hd__nand2_1,gate,1308.09,514.08,phase loops,
spare_c009,spare_c009_14,sky130_fd_sc_hd__nand2_1,gate,1308.09,514.08,phase loops,
spare_c009,spare_c009_15,sky130_fd_sc_hd__nand2_1,gate,1308.09,514.08,phase loops,
spare_c009,spare_c009_16,sky130_fd_sc_hd__nand2b_1,gate,1308.09,514.08,phase loops,
spare_c009,spare_c009_17,sky130_fd_sc_hd__nand2b_1,gate,1308.09,514.08,phase loops,
spare_c010,spare_c010_tie,sky130_fd_sc_hd__conb_1,tie,1444.06,493.66,grid,
spare_c010,spare_c010_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,1444.06,493.66,grid,
spare_c010,spare_c010_01,sky130_fd_sc_hd__dlygate4sd3_1,delay,1444.06,493.66,grid,
spare_c010,spare_c010_02,sky130_fd_sc_hd__inv_2,inverter,1444.06,493.66,grid,
spare_c010,spare_c010_03,sky130_fd_sc_hd__buf_2,buffer,1444.06,493.66,grid,
spare_c010,spare_c010_04,sky130_fd_sc_hd__buf_4,buffer,1444.06,493.66,grid,
spare_c010,spare_c010_05,sky130_fd_sc_hd__mux2_1,mux,1444.06,493.66,grid,
spare_c010,spare_c010_06,sky130_fd_sc_hd__a21o_1,aoi_oai,1444.06,493.66,grid,
spare_c010,spare_c010_07,sky130_fd_sc_hd__a21o_1,aoi_oai,1444.06,493.66,grid,
spare_c010,spare_c010_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,1444.06,493.66,grid,
spare_c010,spare_c010_09,sky130_fd_sc_hd__nand2_1,gate,1444.06,493.66,grid,
spare_c010,spare_c010_10,sky130_fd_sc_hd__nand2_1,gate,1444.06,493.66,grid,
spare_c010,spare_c010_11,sky130_fd_sc_hd__nand2b_1,gate,1444.06,493.66,grid,
spare_c010,spare_c010_12,sky130_fd_sc_hd__nand2b_1,gate,1444.06,493.66,grid,
spare_c010,spare_c010_13,sky130_fd_sc_hd__diode_2,diode,1444.06,493.66,grid,
spare_c011,spare_c011_tie,sky130_fd_sc_hd__conb_1,tie,1644.50,514.08,phase loops,
spare_c011,spare_c011_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,1644.50,514.08,phase loops,
spare_c011,spare_c011_01,sky130_fd_sc_hd__clkbuf_4,clock_buffer,1644.50,514.08,phase loops,
spare_c011,spare_c011_02,sky130_fd_sc_hd__clkbuf_1,clock_buffer,1644.50,514.08,phase loops,
spare_c011,spare_c011_03,sky130_fd_sc_hd__inv_1,inverter,1644.50,514.08,phase loops,
spare_c011,spare_c011_04,sky130_fd_sc_hd__inv_4,inverter,1644.50,514.08,phase loops,
spare_c011,spare_c011_05,sky130_fd_sc_hd__buf_2,buffer,1644.50,514.08,phase loops,
spare_c011,spare_c011_06,sky130_fd_sc_hd__buf_2,buffer,1644.50,514.08,phase loops,
spare_c011,spare_c011_07,sky130_fd_sc_hd__buf_4,buffer,1644.50,514.08,phase loops,
spare_c011,spare_c011_08,sky130_fd_sc_hd__buf_1,buffer,1644.50,514.08,phase loops,
spare_c011,spare_c011_09,sky130_fd_sc_hd__a21o_1,aoi_oai,1644.50,514.08,phase loops,
spare_c011,spare_c011_10,sky130_fd_sc_hd__a21o_1,aoi_oai,1644.50,514.08,phase loops,
spare_c011,spare_c011_11,sky130_fd_sc_hd__o21a_1,aoi_oai,1644.50,514.08,phase loops,
spare_c011,spare_c011_12,sky130_fd_sc_hd__nand2_1,gate,1644.50,514.08,phase loops,
spare_c011,spare_c011_13,sky130_fd_sc_hd__nand2_1,gate,1644.50,514.08,phase loops,
spare_c011,spare_c011_14,sky130_fd_sc_hd__nand2_1,gate,1644.50,514.08,phase loops,
spare_c011,spare_c011_15,sky130_fd_sc_hd__nand2b_1,gate,1644.50,514.08,phase loops,
spare_c011,spare_c011_16,sky130_fd_sc_hd__nand2b_1,gate,1644.50,514.08,phase loops,
spare_c011,spare_c011_17,sky130_fd_sc_hd__and2_1,gate,1644.50,514.08,phase loops,
spare_c012,spare_c012_tie,sky130_fd_sc_hd__conb_1,tie,1814.06,493.66,grid,
spare_c012,spare_c012_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,1814.06,493.66,grid,
spare_c012,spare_c012_01,sky130_fd_sc_hd__dlygate4sd3_1,delay,1814.06,493.66,grid,
spare_c012,spare_c012_02,sky130_fd_sc_hd__inv_2,inverter,1814.06,493.66,grid,
spare_c012,spare_c012_03,sky130_fd_sc_hd__buf_2,buffer,1814.06,493.66,grid,
spare_c012,spare_c012_04,sky130_fd_sc_hd__buf_4,buffer,1814.06,493.66,grid,
spare_c012,spare_c012_05,sky130_fd_sc_hd__mux2_1,mux,1814.06,493.66,grid,
spare_c012,spare_c012_06,sky130_fd_sc_hd__a21o_1,aoi_oai,1814.06,493.66,grid,
spare_c012,spare_c012_07,sky130_fd_sc_hd__a21o_1,aoi_oai,1814.06,493.66,grid,
spare_c012,spare_c012_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,1814.06,493.66,grid,
spare_c012,spare_c012_09,sky130_fd_sc_hd__nand2_1,gate,1814.06,493.66,grid,
spare_c012,spare_c012_10,sky130_fd_sc_hd__nand2_1,gate,1814.06,493.66,grid,
spare_c012,spare_c012_11,sky130_fd_sc_hd__nand2b_1,gate,1814.06,493.66,grid,
spare_c012,spare_c012_12,sky130_fd_sc_hd__nand2b_1,gate,1814.06,493.66,grid,
spare_c012,spare_c012_13,sky130_fd_sc_hd__diode_2,diode,1814.06,493.66,grid,
spare_c013,spare_c013_tie,sky130_fd_sc_hd__conb_1,tie,1980.91,514.08,phase loops,
spare_c013,spare_c013_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,1980.91,514.08,phase loops,
spare_c013,spare_c013_01,sky130_fd_sc_hd__inv_2,inverter,1980.91,514.08,phase loops,
spare_c013,spare_c013_02,sky130_fd_sc_hd__inv_1,inverter,1980.91,514.08,phase loops,
spare_c013,spare_c013_03,sky130_fd_sc_hd__buf_2,buffer,1980.91,514.08,phase loops,
spare_c013,spare_c013_04,sky130_fd_sc_hd__buf_2,buffer,1980.91,514.08,phase loops,
spare_c013,spare_c013_05,sky130_fd_sc_hd__buf_4,buffer,1980.91,514.08,phase loops,
spare_c013,spare_c013_06,sky130_fd_sc_hd__buf_1,buffer,1980.91,514.08,phase loops,
spare_c013,spare_c013_07,sky130_fd_sc_hd__xor2_1,xor,1980.91,514.08,phase loops,
spare_c013,spare_c013_08,sky130_fd_sc_hd__xnor2_1,xor,1980.91,514.08,phase loops,
spare_c013,spare_c013_09,sky130_fd_sc_hd__a21o_1,aoi_oai,1980.91,514.08,phase loops,
spare_c013,spare_c013_10,sky130_fd_sc_hd__a21o_1,aoi_oai,1980.91,514.08,phase loops,
spare_c013,spare_c013_11,sky130_fd_sc_hd__a21oi_1,aoi_oai,1980.91,514.08,phase loops,
spare_c013,spare_c013_12,sky130_fd_sc_hd__nand2_1,gate,1980.91,514.08,phase loops,
spare_c013,spare_c013_13,sky130_fd_sc_hd__nand2_1,gate,1980.91,514.08,phase loops,
spare_c013,spare_c013_14,sky130_fd_sc_hd__nand2b_1,gate,1980.91,514.08,phase loops,
spare_c013,spare_c013_15,sky130_fd_sc_hd__nand2b_1,gate,1980.91,514.08,phase loops,
spare_c013,spare_c013_16,sky130_fd_sc_hd__nand2b_1,gate,1980.91,514.08,phase loops,
spare_c013,spare_c013_17,sky130_fd_sc_hd__and2_1,gate,1980.91,514.08,phase loops,
spare_c014,spare_c014_tie,sky130_fd_sc_hd__conb_1,tie,2184.06,493.66,grid,
spare_c014,spare_c014_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,2184.06,493.66,grid,
spare_c014,spare_c014_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,2184.06,493.66,grid,
spare_c014,spare_c014_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,2184.06,493.66,grid,
spare_c014,spare_c014_03,sky130_fd_sc_hd__buf_2,buffer,2184.06,493.66,grid,
spare_c014,spare_c014_04,sky130_fd_sc_hd__buf_4,buffer,2184.06,493.66,grid,
spare_c014,spare_c014_05,sky130_fd_sc_hd__mux2_1,mux,2184.06,493.66,grid,
spare_c014,spare_c014_06,sky130_fd_sc_hd__a21o_1,aoi_oai,2184.06,493.66,grid,
spare_c014,spare_c014_07,sky130_fd_sc_hd__a21o_1,aoi_oai,2184.06,493.66,grid,
spare_c014,spare_c014_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,2184.06,493.66,grid,
spare_c014,spare_c014_09,sky130_fd_sc_hd__o21a_1,aoi_oai,2184.06,493.66,grid,
spare_c014,spare_c014_10,sky130_fd_sc_hd__nand2_1,gate,2184.06,493.66,grid,
spare_c014,spare_c014_11,sky130_fd_sc_hd__nand2_1,gate,2184.06,493.66,grid,
spare_c014,spare_c014_12,sky130_fd_sc_hd__nand2b_1,gate,2184.06,493.66,grid,
spare_c014,spare_c014_13,sky130_fd_sc_hd__diode_2,diode,2184.06,493.66,grid,
spare_c015,spare_c015_tie,sky130_fd_sc_hd__conb_1,tie,149.06,678.66,grid,
spare_c015,spare_c015_00,sky130_fd_sc_hd__clkbuf_4,clock_buffer,149.06,678.66,grid,
spare_c015,spare_c015_01,sky130_fd_sc_hd__clkbuf_16,clock_buffer,149.06,678.66,grid,
spare_c015,spare_c015_02,sky130_fd_sc_hd__buf_2,buffer,149.06,678.66,grid,
spare_c015,spare_c015_03,sky130_fd_sc_hd__buf_2,buffer,149.06,678.66,grid,
spare_c015,spare_c015_04,sky130_fd_sc_hd__buf_4,buffer,149.06,678.66,grid,
spare_c015,spare_c015_05,sky130_fd_sc_hd__buf_1,buffer,149.06,678.66,grid,
spare_c015,spare_c015_06,sky130_fd_sc_hd__a21o_1,aoi_oai,149.06,678.66,grid,
spare_c015,spare_c015_07,sky130_fd_sc_hd__a21o_1,aoi_oai,149.06,678.66,grid,
spare_c015,spare_c015_08,sky130_fd_sc_hd__a21oi_1,aoi_oai,149.06,678.66,grid,
spare_c015,spare_c015_09,sky130_fd_sc_hd__nand2_1,gate,149.06,678.66,grid,
spare_c015,spare_c015_10,sky130_fd_sc_hd__nand2_1,gate,149.06,678.66,grid,
spare_c015,spare_c015_11,sky130_fd_sc_hd__nand2b_1,gate,149.06,678.66,grid,
spare_c015,spare_c015_12,sky130_fd_sc_hd__nand2b_1,gate,149.06,678.66,grid,
spare_c015,spare_c015_13,sky130_fd_sc_hd__and2_1,gate,149.06,678.66,grid,
spare_c016,spare_c016_tie,sky130_fd_sc_hd__conb_1,tie,334.06,678.66,grid,
spare_c016,spare_c016_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,334.06,678.66,grid,
spare_c016,spare_c016_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,334.06,678.66,grid,
spare_c016,spare_c016_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,334.06,678.66,grid,
spare_c016,spare_c016_03,sky130_fd_sc_hd__inv_2,inverter,334.06,678.66,grid,
spare_c016,spare_c016_04,sky130_fd_sc_hd__buf_2,buffer,334.06,678.66,grid,
spare_c016,spare_c016_05,sky130_fd_sc_hd__buf_2,buffer,334.06,678.66,grid,
spare_c016,spare_c016_06,sky130_fd_sc_hd__mux2_1,mux,334.06,678.66,grid,
spare_c016,spare_c016_07,sky130_fd_sc_hd__a21o_1,aoi_oai,334.06,678.66,grid,
spare_c016,spare_c016_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,334.06,678.66,grid,
spare_c016,spare_c016_09,sky130_fd_sc_hd__nand2_1,gate,334.06,678.66,grid,
spare_c016,spare_c016_10,sky130_fd_sc_hd__nand2_1,gate,334.06,678.66,grid,
spare_c016,spare_c016_11,sky130_fd_sc_hd__nand2b_1,gate,334.06,678.66,grid,
spare_c016,spare_c016_12,sky130_fd_sc_hd__nand2b_1,gate,334.06,678.66,grid,
spare_c016,spare_c016_13,sky130_fd_sc_hd__diode_2,diode,334.06,678.66,grid,
spare_c017,spare_c017_tie,sky130_fd_sc_hd__conb_1,tie,461.38,714.00,LMS units,
spare_c017,spare_c017_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,461.38,714.00,LMS units,
spare_c017,spare_c017_01,sky130_fd_sc_hd__clkbuf_1,clock_buffer,461.38,714.00,LMS units,
spare_c017,spare_c017_02,sky130_fd_sc_hd__inv_2,inverter,461.38,714.00,LMS units,
spare_c017,spare_c017_03,sky130_fd_sc_hd__inv_1,inverter,461.38,714.00,LMS units,
spare_c017,spare_c017_04,sky130_fd_sc_hd__buf_2,buffer,461.38,714.00,LMS units,
spare_c017,spare_c017_05,sky130_fd_sc_hd__buf_4,buffer,461.38,714.00,LMS units,
spare_c017,spare_c017_06,sky130_fd_sc_hd__buf_1,buffer,461.38,714.00,LMS units,
spare_c017,spare_c017_07,sky130_fd_sc_hd__xor2_1,xor,461.38,714.00,LMS units,
spare_c017,spare_c017_08,sky130_fd_sc_hd__xnor2_1,xor,461.38,714.00,LMS units,
spare_c017,spare_c017_09,sky130_fd_sc_hd__a21o_1,aoi_oai,461.38,714.00,LMS units,
spare_c017,spare_c017_10,sky130_fd_sc_hd__a21o_1,aoi_oai,461.38,714.00,LMS units,
spare_c017,spare_c017_11,sky130_fd_sc_hd__a21o_1,aoi_oai,461.38,714.00,LMS units,
spare_c017,spare_c017_12,sky130_fd_sc_hd__o21a_1,aoi_oai,461.38,714.00,LMS units,
spare_c017,spare_c017_13,sky130_fd_sc_hd__nand2_1,gate,461.38,714.00,LMS units,
spare_c017,spare_c017_14,sky130_fd_sc_hd__nand2_1,gate,461.38,714.00,LMS units,
spare_c017,spare_c017_15,sky130_fd_sc_hd__nand2_1,gate,461.38,714.00,LMS units,
spare_c017,spare_c017_16,sky130_fd_sc_hd__nand2b_1,gate,461.38,714.00,LMS units,
spare_c017,spare_c017_17,sky130_fd_sc_hd__nand2b_1,gate,461.38,714.00,LMS units,
spare_c018,spare_c018_tie,sky130_fd_sc_hd__conb_1,tie,638.02,714.00,LMS units,
spare_c018,spare_c018_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,638.02,714.00,LMS units,
spare_c018,spare_c018_01,sky130_fd_sc_hd__dlygate4sd3_1,delay,638.02,714.00,LMS units,
spare_c018,spare_c018_02,sky130_fd_sc_hd__inv_4,inverter,638.02,714.00,LMS units,
spare_c018,spare_c018_03,sky130_fd_sc_hd__buf_2,buffer,638.02,714.00,LMS units,
spare_c018,spare_c018_04,sky130_fd_sc_hd__buf_2,buffer,638.02,714.00,LMS units,
spare_c018,spare_c018_05,sky130_fd_sc_hd__buf_4,buffer,638.02,714.00,LMS units,
spare_c018,spare_c018_06,sky130_fd_sc_hd__mux2_1,mux,638.02,714.00,LMS units,
spare_c018,spare_c018_07,sky130_fd_sc_hd__a21o_1,aoi_oai,638.02,714.00,LMS units,
spare_c018,spare_c018_08,sky130_fd_sc_hd__a21o_1,aoi_oai,638.02,714.00,LMS units,
spare_c018,spare_c018_09,sky130_fd_sc_hd__o21ai_0,aoi_oai,638.02,714.00,LMS units,
spare_c018,spare_c018_10,sky130_fd_sc_hd__a21oi_1,aoi_oai,638.02,714.00,LMS units,
spare_c018,spare_c018_11,sky130_fd_sc_hd__nand2_1,gate,638.02,714.00,LMS units,
spare_c018,spare_c018_12,sky130_fd_sc_hd__nand2_1,gate,638.02,714.00,LMS units,
spare_c018,spare_c018_13,sky130_fd_sc_hd__nand2_1,gate,638.02,714.00,LMS units,
spare_c018,spare_c018_14,sky130_fd_sc_hd__nand2b_1,gate,638.02,714.00,LMS units,
spare_c018,spare_c018_15,sky130_fd_sc_hd__nand2b_1,gate,638.02,714.00,LMS units,
spare_c018,spare_c018_16,sky130_fd_sc_hd__and2_1,gate,638.02,714.00,LMS units,
spare_c018,spare_c018_17,sky130_fd_sc_hd__diode_2,diode,638.02,714.00,LMS units,
spare_c019,spare_c019_tie,sky130_fd_sc_hd__conb_1,tie,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_id_or2,sky130_fd_sc_hd__or2_1,reserved,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_id_nor2,sky130_fd_sc_hd__nor2_1,reserved,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_id_inv,sky130_fd_sc_hd__inv_1,reserved,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_02,sky130_fd_sc_hd__clkbuf_4,clock_buffer,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_03,sky130_fd_sc_hd__inv_2,inverter,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_04,sky130_fd_sc_hd__inv_1,inverter,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_05,sky130_fd_sc_hd__buf_2,buffer,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_06,sky130_fd_sc_hd__buf_2,buffer,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_07,sky130_fd_sc_hd__buf_4,buffer,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_08,sky130_fd_sc_hd__buf_1,buffer,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_09,sky130_fd_sc_hd__a21o_1,aoi_oai,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_10,sky130_fd_sc_hd__a21o_1,aoi_oai,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_11,sky130_fd_sc_hd__nand2_1,gate,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_12,sky130_fd_sc_hd__nand2_1,gate,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_13,sky130_fd_sc_hd__nand2b_1,gate,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c019,spare_c019_14,sky130_fd_sc_hd__nand2b_1,gate,993.14,712.64,register file,u_regs.core_rdata[13]$_DFF_P_
spare_c020,spare_c020_tie,sky130_fd_sc_hd__conb_1,tie,1273.97,621.52,phase loops,
spare_c020,spare_c020_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,1273.97,621.52,phase loops,
spare_c020,spare_c020_01,sky130_fd_sc_hd__dlygate4sd3_1,delay,1273.97,621.52,phase loops,
spare_c020,spare_c020_02,sky130_fd_sc_hd__buf_2,buffer,1273.97,621.52,phase loops,
spare_c020,spare_c020_03,sky130_fd_sc_hd__buf_2,buffer,1273.97,621.52,phase loops,
spare_c020,spare_c020_04,sky130_fd_sc_hd__buf_4,buffer,1273.97,621.52,phase loops,
spare_c020,spare_c020_05,sky130_fd_sc_hd__xor2_1,xor,1273.97,621.52,phase loops,
spare_c020,spare_c020_06,sky130_fd_sc_hd__mux2_1,mux,1273.97,621.52,phase loops,
spare_c020,spare_c020_07,sky130_fd_sc_hd__a21o_1,aoi_oai,1273.97,621.52,phase loops,
spare_c020,spare_c020_08,sky130_fd_sc_hd__a21o_1,aoi_oai,1273.97,621.52,phase loops,
spare_c020,spare_c020_09,sky130_fd_sc_hd__o21ai_0,aoi_oai,1273.97,621.52,phase loops,
spare_c020,spare_c020_10,sky130_fd_sc_hd__o21a_1,aoi_oai,1273.97,621.52,phase loops,
spare_c020,spare_c020_11,sky130_fd_sc_hd__nand2_1,gate,1273.97,621.52,phase loops,
spare_c020,spare_c020_12,sky130_fd_sc_hd__nand2_1,gate,1273.97,621.52,phase loops,
spare_c020,spare_c020_13,sky130_fd_sc_hd__nand2b_1,gate,1273.97,621.52,phase loops,
spare_c020,spare_c020_14,sky130_fd_sc_hd__nand2b_1,gate,1273.97,621.52,phase loops,
spare_c020,spare_c020_15,sky130_fd_sc_hd__nand2b_1,gate,1273.97,621.52,phase loops,
spare_c020,spare_c020_16,sky130_fd_sc_hd__and2_1,gate,1273.97,621.52,phase loops,
spare_c020,spare_c020_17,sky130_fd_sc_hd__diode_2,diode,1273.97,621.52,phase loops,
spare_c021,spare_c021_tie,sky130_fd_sc_hd__conb_1,tie,1292.60,583.44,phase loops,
spare_c021,spare_c021_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,1292.60,583.44,phase loops,
spare_c021,spare_c021_01,sky130_fd_sc_hd__clkbuf_1,clock_buffer,1292.60,583.44,phase loops,
spare_c021,spare_c021_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,1292.60,583.44,phase loops,
spare_c021,spare_c021_03,sky130_fd_sc_hd__inv_2,inverter,1292.60,583.44,phase loops,
spare_c021,spare_c021_04,sky130_fd_sc_hd__buf_2,buffer,1292.60,583.44,phase loops,
spare_c021,spare_c021_05,sky130_fd_sc_hd__buf_4,buffer,1292.60,583.44,phase loops,
spare_c021,spare_c021_06,sky130_fd_sc_hd__buf_1,buffer,1292.60,583.44,phase loops,
spare_c021,spare_c021_07,sky130_fd_sc_hd__xnor2_1,xor,1292.60,583.44,phase loops,
spare_c021,spare_c021_08,sky130_fd_sc_hd__mux2_1,mux,1292.60,583.44,phase loops,
spare_c021,spare_c021_09,sky130_fd_sc_hd__a21o_1,aoi_oai,1292.60,583.44,phase loops,
spare_c021,spare_c021_10,sky130_fd_sc_hd__a21o_1,aoi_oai,1292.60,583.44,phase loops,
spare_c021,spare_c021_11,sky130_fd_sc_hd__a21oi_1,aoi_oai,1292.60,583.44,phase loops,
spare_c021,spare_c021_12,sky130_fd_sc_hd__nand2_1,gate,1292.60,583.44,phase loops,
spare_c021,spare_c021_13,sky130_fd_sc_hd__nand2_1,gate,1292.60,583.44,phase loops,
spare_c021,spare_c021_14,sky130_fd_sc_hd__nand2_1,gate,1292.60,583.44,phase loops,
spare_c021,spare_c021_15,sky130_fd_sc_hd__nand2b_1,gate,1292.60,583.44,phase loops,
spare_c021,spare_c021_16,sky130_fd_sc_hd__nand2b_1,gate,1292.60,583.44,phase loops,
spare_c021,spare_c021_17,sky130_fd_sc_hd__diode_2,diode,1292.60,583.44,phase loops,
spare_c022,spare_c022_tie,sky130_fd_sc_hd__conb_1,tie,1542.15,621.52,phase loops,
spare_c022,spare_c022_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,1542.15,621.52,phase loops,
spare_c022,spare_c022_01,sky130_fd_sc_hd__inv_2,inverter,1542.15,621.52,phase loops,
spare_c022,spare_c022_02,sky130_fd_sc_hd__inv_1,inverter,1542.15,621.52,phase loops,
spare_c022,spare_c022_03,sky130_fd_sc_hd__buf_2,buffer,1542.15,621.52,phase loops,
spare_c022,spare_c022_04,sky130_fd_sc_hd__buf_2,buffer,1542.15,621.52,phase loops,
spare_c022,spare_c022_05,sky130_fd_sc_hd__buf_2,buffer,1542.15,621.52,phase loops,
spare_c022,spare_c022_06,sky130_fd_sc_hd__buf_4,buffer,1542.15,621.52,phase loops,
spare_c022,spare_c022_07,sky130_fd_sc_hd__buf_4,buffer,1542.15,621.52,phase loops,
spare_c022,spare_c022_08,sky130_fd_sc_hd__a21o_1,aoi_oai,1542.15,621.52,phase loops,
spare_c022,spare_c022_09,sky130_fd_sc_hd__a21o_1,aoi_oai,1542.15,621.52,phase loops,
spare_c022,spare_c022_10,sky130_fd_sc_hd__a21o_1,aoi_oai,1542.15,621.52,phase loops,
spare_c022,spare_c022_11,sky130_fd_sc_hd__o21ai_0,aoi_oai,1542.15,621.52,phase loops,
spare_c022,spare_c022_12,sky130_fd_sc_hd__nand2_1,gate,1542.15,621.52,phase loops,
spare_c022,spare_c022_13,sky130_fd_sc_hd__nand2_1,gate,1542.15,621.52,phase loops,
spare_c022,spare_c022_14,sky130_fd_sc_hd__nand2_1,gate,1542.15,621.52,phase loops,
spare_c022,spare_c022_15,sky130_fd_sc_hd__nand2b_1,gate,1542.15,621.52,phase loops,
spare_c022,spare_c022_16,sky130_fd_sc_hd__nand2b_1,gate,1542.15,621.52,phase loops,
spare_c022,spare_c022_17,sky130_fd_sc_hd__and2_1,gate,1542.15,621.52,phase loops,
spare_c023,spare_c023_tie,sky130_fd_sc_hd__conb_1,tie,1814.06,678.66,grid,
spare_c023,spare_c023_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,1814.06,678.66,grid,
spare_c023,spare_c023_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,1814.06,678.66,grid,
spare_c023,spare_c023_02,sky130_fd_sc_hd__clkbuf_4,clock_buffer,1814.06,678.66,grid,
spare_c023,spare_c023_03,sky130_fd_sc_hd__dlygate4sd3_1,delay,1814.06,678.66,grid,
spare_c023,spare_c023_04,sky130_fd_sc_hd__buf_2,buffer,1814.06,678.66,grid,
spare_c023,spare_c023_05,sky130_fd_sc_hd__buf_1,buffer,1814.06,678.66,grid,
spare_c023,spare_c023_06,sky130_fd_sc_hd__mux2_1,mux,1814.06,678.66,grid,
spare_c023,spare_c023_07,sky130_fd_sc_hd__a21o_1,aoi_oai,1814.06,678.66,grid,
spare_c023,spare_c023_08,sky130_fd_sc_hd__o21a_1,aoi_oai,1814.06,678.66,grid,
spare_c023,spare_c023_09,sky130_fd_sc_hd__nand2_1,gate,1814.06,678.66,grid,
spare_c023,spare_c023_10,sky130_fd_sc_hd__nand2_1,gate,1814.06,678.66,grid,
spare_c023,spare_c023_11,sky130_fd_sc_hd__nand2b_1,gate,1814.06,678.66,grid,
spare_c023,spare_c023_12,sky130_fd_sc_hd__nand2b_1,gate,1814.06,678.66,grid,
spare_c023,spare_c023_13,sky130_fd_sc_hd__diode_2,diode,1814.06,678.66,grid,
spare_c024,spare_c024_tie,sky130_fd_sc_hd__conb_1,tie,1999.06,678.66,grid,
spare_c024,spare_c024_00,sky130_fd_sc_hd__inv_1,inverter,1999.06,678.66,grid,
spare_c024,spare_c024_01,sky130_fd_sc_hd__buf_2,buffer,1999.06,678.66,grid,
spare_c024,spare_c024_02,sky130_fd_sc_hd__buf_2,buffer,1999.06,678.66,grid,
spare_c024,spare_c024_03,sky130_fd_sc_hd__buf_4,buffer,1999.06,678.66,grid,
spare_c024,spare_c024_04,sky130_fd_sc_hd__xor2_1,xor,1999.06,678.66,grid,
spare_c024,spare_c024_05,sky130_fd_sc_hd__xnor2_1,xor,1999.06,678.66,grid,
spare_c024,spare_c024_06,sky130_fd_sc_hd__a21o_1,aoi_oai,1999.06,678.66,grid,
spare_c024,spare_c024_07,sky130_fd_sc_hd__a21o_1,aoi_oai,1999.06,678.66,grid,
spare_c024,spare_c024_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,1999.06,678.66,grid,
spare_c024,spare_c024_09,sky130_fd_sc_hd__a21oi_1,aoi_oai,1999.06,678.66,grid,
spare_c024,spare_c024_10,sky130_fd_sc_hd__nand2_1,gate,1999.06,678.66,grid,
spare_c024,spare_c024_11,sky130_fd_sc_hd__nand2_1,gate,1999.06,678.66,grid,
spare_c024,spare_c024_12,sky130_fd_sc_hd__nand2b_1,gate,1999.06,678.66,grid,
spare_c024,spare_c024_13,sky130_fd_sc_hd__nand2b_1,gate,1999.06,678.66,grid,
spare_c025,spare_c025_tie,sky130_fd_sc_hd__conb_1,tie,2184.06,678.66,grid,
spare_c025,spare_c025_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,2184.06,678.66,grid,
spare_c025,spare_c025_01,sky130_fd_sc_hd__sdlclkp_4,clock_gate,2184.06,678.66,grid,
spare_c025,spare_c025_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,2184.06,678.66,grid,
spare_c025,spare_c025_03,sky130_fd_sc_hd__inv_2,inverter,2184.06,678.66,grid,
spare_c025,spare_c025_04,sky130_fd_sc_hd__buf_2,buffer,2184.06,678.66,grid,
spare_c025,spare_c025_05,sky130_fd_sc_hd__buf_4,buffer,2184.06,678.66,grid,
spare_c025,spare_c025_06,sky130_fd_sc_hd__mux2_1,mux,2184.06,678.66,grid,
spare_c025,spare_c025_07,sky130_fd_sc_hd__a21o_1,aoi_oai,2184.06,678.66,grid,
spare_c025,spare_c025_08,sky130_fd_sc_hd__a21o_1,aoi_oai,2184.06,678.66,grid,
spare_c025,spare_c025_09,sky130_fd_sc_hd__nand2_1,gate,2184.06,678.66,grid,
spare_c025,spare_c025_10,sky130_fd_sc_hd__nand2_1,gate,2184.06,678.66,grid,
spare_c025,spare_c025_11,sky130_fd_sc_hd__nand2b_1,gate,2184.06,678.66,grid,
spare_c025,spare_c025_12,sky130_fd_sc_hd__nand2b_1,gate,2184.06,678.66,grid,
spare_c025,spare_c025_13,sky130_fd_sc_hd__diode_2,diode,2184.06,678.66,grid,
spare_c026,spare_c026_tie,sky130_fd_sc_hd__conb_1,tie,519.06,863.66,grid,
spare_c026,spare_c026_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,519.06,863.66,grid,
spare_c026,spare_c026_01,sky130_fd_sc_hd__clkbuf_1,clock_buffer,519.06,863.66,grid,
spare_c026,spare_c026_02,sky130_fd_sc_hd__inv_4,inverter,519.06,863.66,grid,
spare_c026,spare_c026_03,sky130_fd_sc_hd__buf_2,buffer,519.06,863.66,grid,
spare_c026,spare_c026_04,sky130_fd_sc_hd__buf_4,buffer,519.06,863.66,grid,
spare_c026,spare_c026_05,sky130_fd_sc_hd__buf_1,buffer,519.06,863.66,grid,
spare_c026,spare_c026_06,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,863.66,grid,
spare_c026,spare_c026_07,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,863.66,grid,
spare_c026,spare_c026_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,519.06,863.66,grid,
spare_c026,spare_c026_09,sky130_fd_sc_hd__nand2_1,gate,519.06,863.66,grid,
spare_c026,spare_c026_10,sky130_fd_sc_hd__nand2_1,gate,519.06,863.66,grid,
spare_c026,spare_c026_11,sky130_fd_sc_hd__nand2b_1,gate,519.06,863.66,grid,
spare_c026,spare_c026_12,sky130_fd_sc_hd__nand2b_1,gate,519.06,863.66,grid,
spare_c026,spare_c026_13,sky130_fd_sc_hd__and2_1,gate,519.06,863.66,grid,
spare_c027,spare_c027_tie,sky130_fd_sc_hd__conb_1,tie,704.06,863.66,grid,
spare_c027,spare_c027_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,704.06,863.66,grid,
spare_c027,spare_c027_01,sky130_fd_sc_hd__dlygate4sd3_1,delay,704.06,863.66,grid,
spare_c027,spare_c027_02,sky130_fd_sc_hd__inv_2,inverter,704.06,863.66,grid,
spare_c027,spare_c027_03,sky130_fd_sc_hd__inv_1,inverter,704.06,863.66,grid,
spare_c027,spare_c027_04,sky130_fd_sc_hd__buf_2,buffer,704.06,863.66,grid,
spare_c027,spare_c027_05,sky130_fd_sc_hd__buf_2,buffer,704.06,863.66,grid,
spare_c027,spare_c027_06,sky130_fd_sc_hd__mux2_1,mux,704.06,863.66,grid,
spare_c027,spare_c027_07,sky130_fd_sc_hd__a21o_1,aoi_oai,704.06,863.66,grid,
spare_c027,spare_c027_08,sky130_fd_sc_hd__a21oi_1,aoi_oai,704.06,863.66,grid,
spare_c027,spare_c027_09,sky130_fd_sc_hd__o21a_1,aoi_oai,704.06,863.66,grid,
spare_c027,spare_c027_10,sky130_fd_sc_hd__nand2_1,gate,704.06,863.66,grid,
spare_c027,spare_c027_11,sky130_fd_sc_hd__nand2_1,gate,704.06,863.66,grid,
spare_c027,spare_c027_12,sky130_fd_sc_hd__nand2b_1,gate,704.06,863.66,grid,
spare_c027,spare_c027_13,sky130_fd_sc_hd__diode_2,diode,704.06,863.66,grid,
spare_c028,spare_c028_tie,sky130_fd_sc_hd__conb_1,tie,519.06,1048.66,grid,
spare_c028,spare_c028_00,sky130_fd_sc_hd__sdfrtp_1,scan_flop,519.06,1048.66,grid,
spare_c028,spare_c028_01,sky130_fd_sc_hd__clkbuf_16,clock_buffer,519.06,1048.66,grid,
spare_c028,spare_c028_02,sky130_fd_sc_hd__buf_2,buffer,519.06,1048.66,grid,
spare_c028,spare_c028_03,sky130_fd_sc_hd__buf_4,buffer,519.06,1048.66,grid,
spare_c028,spare_c028_04,sky130_fd_sc_hd__buf_1,buffer,519.06,1048.66,grid,
spare_c028,spare_c028_05,sky130_fd_sc_hd__xor2_1,xor,519.06,1048.66,grid,
spare_c028,spare_c028_06,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,1048.66,grid,
spare_c028,spare_c028_07,sky130_fd_sc_hd__a21o_1,aoi_oai,519.06,1048.66,grid,
spare_c028,spare_c028_08,sky130_fd_sc_hd__o21ai_0,aoi_oai,519.06,1048.66,grid,
spare_c028,spare_c028_09,sky130_fd_sc_hd__nand2_1,gate,519.06,1048.66,grid,
spare_c028,spare_c028_10,sky130_fd_sc_hd__nand2_1,gate,519.06,1048.66,grid,
spare_c028,spare_c028_11,sky130_fd_sc_hd__nand2b_1,gate,519.06,1048.66,grid,
spare_c028,spare_c028_12,sky130_fd_sc_hd__nand2b_1,gate,519.06,1048.66,grid,
spare_c028,spare_c028_13,sky130_fd_sc_hd__and2_1,gate,519.06,1048.66,grid,
spare_c029,spare_c029_tie,sky130_fd_sc_hd__conb_1,tie,704.06,1048.66,grid,
spare_c029,spare_c029_00,sky130_fd_sc_hd__sdlclkp_4,clock_gate,704.06,1048.66,grid,
spare_c029,spare_c029_01,sky130_fd_sc_hd__clkbuf_4,clock_buffer,704.06,1048.66,grid,
spare_c029,spare_c029_02,sky130_fd_sc_hd__dlygate4sd3_1,delay,704.06,1048.66,grid,
spare_c029,spare_c029_03,sky130_fd_sc_hd__inv_2,inverter,704.06,1048.66,grid,
spare_c029,spare_c029_04,sky130_fd_sc_hd__buf_2,buffer,704.06,1048.66,grid,
spare_c029,spare_c029_05,sky130_fd_sc_hd__buf_2,buffer,704.06,1048.66,grid,
spare_c029,spare_c029_06,sky130_fd_sc_hd__buf_4,buffer,704.06,1048.66,grid,
spare_c029,spare_c029_07,sky130_fd_sc_hd__xnor2_1,xor,704.06,1048.66,grid,
spare_c029,spare_c029_08,sky130_fd_sc_hd__a21o_1,aoi_oai,704.06,1048.66,grid,
spare_c029,spare_c029_09,sky130_fd_sc_hd__a21o_1,aoi_oai,704.06,1048.66,grid,
spare_c029,spare_c029_10,sky130_fd_sc_hd__nand2_1,gate,704.06,1048.66,grid,
spare_c029,spare_c029_11,sky130_fd_sc_hd__nand2_1,gate,704.06,1048.66,grid,
spare_c029,spare_c029_12,sky130_fd_sc_hd__nand2b_1,gate,704.06,1048.66,grid,
spare_c029,spare_c029_13,sky130_fd_sc_hd__nand2b_1,gate,704.06,1048.66,grid,
