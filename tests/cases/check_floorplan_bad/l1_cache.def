# =============================================================================
# l1_cache.def  L1 floorplan that misses its targets
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l1_cache ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 51030 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 51570 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 51840 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 52110 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52650 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 52920 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 53190 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 53460 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 53730 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 54000 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 54270 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 54540 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 55080 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 55350 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 55620 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 55890 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 56160 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 56430 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 56700 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 56970 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 57240 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 57510 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 57780 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 58050 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 58320 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 58860 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 59130 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 59400 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 59670 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 59940 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 60210 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 60480 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 60750 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 61020 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 61290 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1080 61560 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1080 61830 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1080 62100 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1080 62370 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1080 62640 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1080 62910 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1080 63180 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1080 63450 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1080 63720 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1080 63990 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1080 64260 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 1080 64530 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 1080 64800 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 1080 65070 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 1080 65340 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 1080 65610 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1080 65880 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1080 66150 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 1080 66420 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1080 66690 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1080 66960 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 1080 67230 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 1080 67500 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 67770 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 1080 68040 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1080 68310 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1080 68580 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1080 68850 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 1080 69120 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 1080 69390 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 1080 69660 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 1080 69930 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 1080 70200 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1080 70470 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 1080 70740 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 1080 71010 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 1080 71280 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 1080 71550 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 1080 71820 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 1080 72090 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 1080 72360 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 1080 72630 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 1080 72900 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 1080 73170 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 1080 73440 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 1080 73710 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 1080 73980 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 1080 74250 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 1080 74520 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 1080 74790 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 1080 75060 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 1080 75330 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 1080 75600 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 1080 75870 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 1080 76140 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 1080 76410 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 1080 76680 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 1080 76950 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 1080 77220 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 1080 77490 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 1080 77760 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 1080 78030 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 1080 78300 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 1080 78570 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 1080 78840 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 1080 79110 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 1080 79380 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 1080 79650 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 1080 79920 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 1080 80190 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 1080 80460 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 1080 80730 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 1080 81000 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 1080 81270 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 1080 81540 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 1080 81810 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 1080 82080 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 1080 82350 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 1080 82620 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 1080 82890 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 1080 83160 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 1080 83430 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 1080 83700 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 1080 83970 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 1080 84240 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 1080 84510 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 1080 84780 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 1080 85050 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 1080 85320 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 1080 85590 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 1080 85860 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 1080 86130 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 1080 86400 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 1080 86670 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 1080 86940 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 1080 87210 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 1080 87480 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 1080 87750 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 1080 88020 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 1080 88290 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 1080 88560 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 1080 88830 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 1080 89100 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 1080 89370 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 1080 89640 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 1080 89910 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 1080 90180 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 1080 90450 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 1080 90720 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 1080 90990 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 1080 91260 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 1080 91530 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 1080 91800 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 1080 92070 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 1080 92340 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 1080 92610 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 1080 92880 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 1080 93150 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 1080 93420 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 1080 93690 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 1080 93960 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 1080 94230 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 1080 94500 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 1080 94770 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 1080 95040 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 1080 95310 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 1080 95580 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 1080 95850 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 1080 96120 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 1080 96390 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 1080 96660 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 1080 96930 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 1080 97200 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 1080 97470 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 1080 97740 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 1080 98010 FS DO 2180 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 1080 98280 N DO 2180 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 1080 98550 FS DO 2180 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 1249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 1249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 1249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1875 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 1563 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2499 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 1563 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2500 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2083 STEP 48 LAYER M5 ;
TRACKS X 45 DO 3332 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2083 STEP 48 LAYER M4 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 2778 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 371 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 371 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 370 STEP 270 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 2778 STEP 36 LAYER M1 ;
COMPONENTS 4 ;
    - data_east fakeram_256x128 + FIXED ( 32720 8016 ) N ;
    - data_west fakeram_256x128 + FIXED ( 10000 8016 ) N ;
    - flop DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 40050 ) N ;
    - near_macro INVx1_ASAP7_75t_R + PLACED ( 27000 40000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 59988 99900 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + FIXED ( 60012 99900 ) N ;
    - ret_data + NET ret_data + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + FIXED ( 119900 50016 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + FIXED ( 58020 99900 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop CLK ) ( data_west clk ) ( data_east clk ) + USE SIGNAL ;
    - q ( near_macro A ) ( flop QN ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( flop D ) + USE SIGNAL ;
    - ret_data ( PIN ret_data ) ( near_macro Y ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
