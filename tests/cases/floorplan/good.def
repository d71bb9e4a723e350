# ===========================================================================
# good.def  Partition layout that meets every floorplan target
# ===========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN izoard_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 core 10000 10000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_1 core 10000 11000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_2 core 10000 12000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_3 core 10000 13000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_4 core 10000 14000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_5 core 10000 15000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_6 core 10000 16000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_7 core 10000 17000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_8 core 10000 18000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_9 core 10000 19000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_10 core 10000 20000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_11 core 10000 21000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_12 core 10000 22000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_13 core 10000 23000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_14 core 10000 24000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_15 core 10000 25000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_16 core 10000 26000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_17 core 10000 27000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_18 core 10000 28000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_19 core 10000 29000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_20 core 10000 30000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_21 core 10000 31000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_22 core 10000 32000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_23 core 10000 33000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_24 core 10000 34000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_25 core 10000 35000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_26 core 10000 36000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_27 core 10000 37000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_28 core 10000 38000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_29 core 10000 39000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_30 core 10000 40000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_31 core 10000 41000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_32 core 10000 42000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_33 core 10000 43000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_34 core 10000 44000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_35 core 10000 45000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_36 core 10000 46000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_37 core 10000 47000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_38 core 10000 48000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_39 core 10000 49000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_40 core 10000 50000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_41 core 10000 51000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_42 core 10000 52000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_43 core 10000 53000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_44 core 10000 54000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_45 core 10000 55000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_46 core 10000 56000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_47 core 10000 57000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_48 core 10000 58000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_49 core 10000 59000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_50 core 10000 60000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_51 core 10000 61000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_52 core 10000 62000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_53 core 10000 63000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_54 core 10000 64000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_55 core 10000 65000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_56 core 10000 66000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_57 core 10000 67000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_58 core 10000 68000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_59 core 10000 69000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_60 core 10000 70000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_61 core 10000 71000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_62 core 10000 72000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_63 core 10000 73000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_64 core 10000 74000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_65 core 10000 75000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_66 core 10000 76000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_67 core 10000 77000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_68 core 10000 78000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_69 core 10000 79000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_70 core 10000 80000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_71 core 10000 81000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_72 core 10000 82000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_73 core 10000 83000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_74 core 10000 84000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_75 core 10000 85000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_76 core 10000 86000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_77 core 10000 87000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_78 core 10000 88000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_79 core 10000 89000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_80 core 10000 90000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_81 core 10000 91000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_82 core 10000 92000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_83 core 10000 93000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_84 core 10000 94000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_85 core 10000 95000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_86 core 10000 96000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_87 core 10000 97000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_88 core 10000 98000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_89 core 10000 99000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_90 core 10000 100000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_91 core 10000 101000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_92 core 10000 102000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_93 core 10000 103000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_94 core 10000 104000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_95 core 10000 105000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_96 core 10000 106000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_97 core 10000 107000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_98 core 10000 108000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_99 core 10000 109000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_100 core 10000 110000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_101 core 10000 111000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_102 core 10000 112000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_103 core 10000 113000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_104 core 10000 114000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_105 core 10000 115000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_106 core 10000 116000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_107 core 10000 117000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_108 core 10000 118000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_109 core 10000 119000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_110 core 10000 120000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_111 core 10000 121000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_112 core 10000 122000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_113 core 10000 123000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_114 core 10000 124000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_115 core 10000 125000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_116 core 10000 126000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_117 core 10000 127000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_118 core 10000 128000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_119 core 10000 129000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_120 core 10000 130000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_121 core 10000 131000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_122 core 10000 132000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_123 core 10000 133000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_124 core 10000 134000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_125 core 10000 135000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_126 core 10000 136000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_127 core 10000 137000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_128 core 10000 138000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_129 core 10000 139000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_130 core 10000 140000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_131 core 10000 141000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_132 core 10000 142000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_133 core 10000 143000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_134 core 10000 144000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_135 core 10000 145000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_136 core 10000 146000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_137 core 10000 147000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_138 core 10000 148000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_139 core 10000 149000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_140 core 10000 150000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_141 core 10000 151000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_142 core 10000 152000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_143 core 10000 153000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_144 core 10000 154000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_145 core 10000 155000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_146 core 10000 156000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_147 core 10000 157000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_148 core 10000 158000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_149 core 10000 159000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_150 core 10000 160000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_151 core 10000 161000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_152 core 10000 162000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_153 core 10000 163000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_154 core 10000 164000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_155 core 10000 165000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_156 core 10000 166000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_157 core 10000 167000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_158 core 10000 168000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_159 core 10000 169000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_160 core 10000 170000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_161 core 10000 171000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_162 core 10000 172000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_163 core 10000 173000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_164 core 10000 174000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_165 core 10000 175000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_166 core 10000 176000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_167 core 10000 177000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_168 core 10000 178000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_169 core 10000 179000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_170 core 10000 180000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_171 core 10000 181000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_172 core 10000 182000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_173 core 10000 183000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_174 core 10000 184000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_175 core 10000 185000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_176 core 10000 186000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_177 core 10000 187000 FS DO 180 BY 1 STEP 1000 0 ;
ROW ROW_178 core 10000 188000 N DO 180 BY 1 STEP 1000 0 ;
ROW ROW_179 core 10000 189000 FS DO 180 BY 1 STEP 1000 0 ;
COMPONENTS 36 ;
- u_bank_0 fakeram_256x128 + FIXED ( 40000 12000 ) N + HALO 2000 2000 2000 2000 ;
- u_bank_1 fakeram_256x128 + FIXED ( 58000 12000 ) FN + HALO 2000 2000 2000 2000 ;
- u_bloom fakeram_256x64 + FIXED ( 100000 12000 ) N + HALO 2000 2000 2000 2000 ;
- flop_0 TESTCELL + PLACED ( 10000 100000 ) N ;
- flop_1 TESTCELL + PLACED ( 30000 100000 ) N ;
- flop_2 TESTCELL + PLACED ( 50000 100000 ) N ;
- flop_3 TESTCELL + PLACED ( 70000 100000 ) N ;
- flop_4 TESTCELL + PLACED ( 90000 100000 ) N ;
- flop_5 TESTCELL + PLACED ( 110000 100000 ) N ;
- flop_6 TESTCELL + PLACED ( 130000 100000 ) N ;
- flop_7 TESTCELL + PLACED ( 150000 100000 ) N ;
- flop_8 TESTCELL + PLACED ( 170000 100000 ) N ;
- flop_9 TESTCELL + PLACED ( 10000 120000 ) N ;
- flop_10 TESTCELL + PLACED ( 30000 120000 ) N ;
- flop_11 TESTCELL + PLACED ( 50000 120000 ) N ;
- flop_12 TESTCELL + PLACED ( 70000 120000 ) N ;
- flop_13 TESTCELL + PLACED ( 90000 120000 ) N ;
- flop_14 TESTCELL + PLACED ( 110000 120000 ) N ;
- flop_15 TESTCELL + PLACED ( 130000 120000 ) N ;
- flop_16 TESTCELL + PLACED ( 150000 120000 ) N ;
- flop_17 TESTCELL + PLACED ( 170000 120000 ) N ;
- flop_18 TESTCELL + PLACED ( 10000 140000 ) N ;
- flop_19 TESTCELL + PLACED ( 30000 140000 ) N ;
- flop_20 TESTCELL + PLACED ( 50000 140000 ) N ;
- flop_21 TESTCELL + PLACED ( 70000 140000 ) N ;
- flop_22 TESTCELL + PLACED ( 90000 140000 ) N ;
- flop_23 TESTCELL + PLACED ( 110000 140000 ) N ;
- flop_24 TESTCELL + PLACED ( 130000 140000 ) N ;
- flop_25 TESTCELL + PLACED ( 150000 140000 ) N ;
- flop_26 TESTCELL + PLACED ( 170000 140000 ) N ;
- flop_27 TESTCELL + PLACED ( 10000 160000 ) N ;
- flop_28 TESTCELL + PLACED ( 30000 160000 ) N ;
- flop_29 TESTCELL + PLACED ( 50000 160000 ) N ;
- flop_30 TESTCELL + PLACED ( 70000 160000 ) N ;
- flop_31 TESTCELL + PLACED ( 90000 160000 ) N ;
- flop_32 TESTCELL + PLACED ( 110000 160000 ) N ;
END COMPONENTS
PINS 24 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 20000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 26000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 32000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 38000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 44000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 50000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 56000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 62000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 68000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 74000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 80000 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 86000 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 92000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 98000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 104000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 110000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 116000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 122000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 128000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 134000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 140000 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 146000 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 0 ) ( 12 48 )
    + PLACED ( 152000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M5 ( -500 -500 ) ( 500 500 )
    + FIXED ( 100000 100000 ) N ;
END PINS
END DESIGN
