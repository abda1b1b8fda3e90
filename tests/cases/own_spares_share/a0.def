VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 416 ;
    - u_logic_0 INVx1_ASAP7_75t_R + PLACED ( 1998 2160 ) N ;
    - u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_logic_2 INVx1_ASAP7_75t_R + PLACED ( 3348 2160 ) N ;
    - u_logic_3 INVx1_ASAP7_75t_R + PLACED ( 4050 2160 ) N ;
    - u_logic_4 INVx1_ASAP7_75t_R + PLACED ( 4752 2160 ) N ;
    - u_logic_5 INVx1_ASAP7_75t_R + PLACED ( 5454 2160 ) N ;
    - u_logic_6 INVx1_ASAP7_75t_R + PLACED ( 6156 2160 ) N ;
    - u_logic_7 INVx1_ASAP7_75t_R + PLACED ( 6858 2160 ) N ;
    - u_logic_8 INVx1_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
    - u_logic_9 INVx1_ASAP7_75t_R + PLACED ( 8262 2160 ) N ;
    - u_logic_10 INVx1_ASAP7_75t_R + PLACED ( 8964 2160 ) N ;
    - u_logic_11 INVx1_ASAP7_75t_R + PLACED ( 9666 2160 ) N ;
    - u_logic_12 INVx1_ASAP7_75t_R + PLACED ( 10368 2160 ) N ;
    - u_logic_13 INVx1_ASAP7_75t_R + PLACED ( 11070 2160 ) N ;
    - u_logic_14 INVx1_ASAP7_75t_R + PLACED ( 11772 2160 ) N ;
    - u_logic_15 INVx1_ASAP7_75t_R + PLACED ( 12474 2160 ) N ;
    - u_logic_16 INVx1_ASAP7_75t_R + PLACED ( 13176 2160 ) N ;
    - u_logic_17 INVx1_ASAP7_75t_R + PLACED ( 13878 2160 ) N ;
    - u_logic_18 INVx1_ASAP7_75t_R + PLACED ( 14580 2160 ) N ;
    - u_logic_19 INVx1_ASAP7_75t_R + PLACED ( 15282 2160 ) N ;
    - u_logic_20 INVx1_ASAP7_75t_R + PLACED ( 15984 2160 ) N ;
    - u_logic_21 INVx1_ASAP7_75t_R + PLACED ( 16686 2160 ) N ;
    - u_logic_22 INVx1_ASAP7_75t_R + PLACED ( 17388 2160 ) N ;
    - u_logic_23 INVx1_ASAP7_75t_R + PLACED ( 18090 2160 ) N ;
    - u_logic_24 INVx1_ASAP7_75t_R + PLACED ( 18792 2160 ) N ;
    - u_logic_25 INVx1_ASAP7_75t_R + PLACED ( 19494 2160 ) N ;
    - u_logic_26 INVx1_ASAP7_75t_R + PLACED ( 20196 2160 ) N ;
    - u_logic_27 INVx1_ASAP7_75t_R + PLACED ( 20898 2160 ) N ;
    - u_logic_28 INVx1_ASAP7_75t_R + PLACED ( 21546 2160 ) N ;
    - u_logic_29 INVx1_ASAP7_75t_R + PLACED ( 22248 2160 ) N ;
    - u_logic_30 INVx1_ASAP7_75t_R + PLACED ( 22950 2160 ) N ;
    - u_logic_31 INVx1_ASAP7_75t_R + PLACED ( 23652 2160 ) N ;
    - u_logic_32 INVx1_ASAP7_75t_R + PLACED ( 24354 2160 ) N ;
    - u_logic_33 INVx1_ASAP7_75t_R + PLACED ( 25056 2160 ) N ;
    - u_logic_34 INVx1_ASAP7_75t_R + PLACED ( 25758 2160 ) N ;
    - u_logic_35 INVx1_ASAP7_75t_R + PLACED ( 26460 2160 ) N ;
    - u_logic_36 INVx1_ASAP7_75t_R + PLACED ( 27162 2160 ) N ;
    - u_logic_37 INVx1_ASAP7_75t_R + PLACED ( 27864 2160 ) N ;
    - u_logic_38 INVx1_ASAP7_75t_R + PLACED ( 28566 2160 ) N ;
    - u_logic_39 INVx1_ASAP7_75t_R + PLACED ( 29268 2160 ) N ;
    - u_logic_40 INVx1_ASAP7_75t_R + PLACED ( 1998 2970 ) N ;
    - u_logic_41 INVx1_ASAP7_75t_R + PLACED ( 2700 2970 ) N ;
    - u_logic_42 INVx1_ASAP7_75t_R + PLACED ( 3348 2970 ) N ;
    - u_logic_43 INVx1_ASAP7_75t_R + PLACED ( 4050 2970 ) N ;
    - u_logic_44 INVx1_ASAP7_75t_R + PLACED ( 4752 2970 ) N ;
    - u_logic_45 INVx1_ASAP7_75t_R + PLACED ( 5454 2970 ) N ;
    - u_logic_46 INVx1_ASAP7_75t_R + PLACED ( 6156 2970 ) N ;
    - u_logic_47 INVx1_ASAP7_75t_R + PLACED ( 6858 2970 ) N ;
    - u_logic_48 INVx1_ASAP7_75t_R + PLACED ( 7560 2970 ) N ;
    - u_logic_49 INVx1_ASAP7_75t_R + PLACED ( 8262 2970 ) N ;
    - u_logic_50 INVx1_ASAP7_75t_R + PLACED ( 8964 2970 ) N ;
    - u_logic_51 INVx1_ASAP7_75t_R + PLACED ( 9666 2970 ) N ;
    - u_logic_52 INVx1_ASAP7_75t_R + PLACED ( 10368 2970 ) N ;
    - u_logic_53 INVx1_ASAP7_75t_R + PLACED ( 11070 2970 ) N ;
    - u_logic_54 INVx1_ASAP7_75t_R + PLACED ( 11772 2970 ) N ;
    - u_logic_55 INVx1_ASAP7_75t_R + PLACED ( 12474 2970 ) N ;
    - u_logic_56 INVx1_ASAP7_75t_R + PLACED ( 13176 2970 ) N ;
    - u_logic_57 INVx1_ASAP7_75t_R + PLACED ( 13878 2970 ) N ;
    - u_logic_58 INVx1_ASAP7_75t_R + PLACED ( 14580 2970 ) N ;
    - u_logic_59 INVx1_ASAP7_75t_R + PLACED ( 15282 2970 ) N ;
    - u_logic_60 INVx1_ASAP7_75t_R + PLACED ( 15984 2970 ) N ;
    - u_logic_61 INVx1_ASAP7_75t_R + PLACED ( 16686 2970 ) N ;
    - u_logic_62 INVx1_ASAP7_75t_R + PLACED ( 17388 2970 ) N ;
    - u_logic_63 INVx1_ASAP7_75t_R + PLACED ( 18090 2970 ) N ;
    - u_logic_64 INVx1_ASAP7_75t_R + PLACED ( 18792 2970 ) N ;
    - u_logic_65 INVx1_ASAP7_75t_R + PLACED ( 19494 2970 ) N ;
    - u_logic_66 INVx1_ASAP7_75t_R + PLACED ( 20196 2970 ) N ;
    - u_logic_67 INVx1_ASAP7_75t_R + PLACED ( 20898 2970 ) N ;
    - u_logic_68 INVx1_ASAP7_75t_R + PLACED ( 21546 2970 ) N ;
    - u_logic_69 INVx1_ASAP7_75t_R + PLACED ( 22248 2970 ) N ;
    - u_logic_70 INVx1_ASAP7_75t_R + PLACED ( 22950 2970 ) N ;
    - u_logic_71 INVx1_ASAP7_75t_R + PLACED ( 23652 2970 ) N ;
    - u_logic_72 INVx1_ASAP7_75t_R + PLACED ( 24354 2970 ) N ;
    - u_logic_73 INVx1_ASAP7_75t_R + PLACED ( 25056 2970 ) N ;
    - u_logic_74 INVx1_ASAP7_75t_R + PLACED ( 25758 2970 ) N ;
    - u_logic_75 INVx1_ASAP7_75t_R + PLACED ( 26460 2970 ) N ;
    - u_logic_76 INVx1_ASAP7_75t_R + PLACED ( 27162 2970 ) N ;
    - u_logic_77 INVx1_ASAP7_75t_R + PLACED ( 27864 2970 ) N ;
    - u_logic_78 INVx1_ASAP7_75t_R + PLACED ( 28566 2970 ) N ;
    - u_logic_79 INVx1_ASAP7_75t_R + PLACED ( 29268 2970 ) N ;
    - u_logic_80 INVx1_ASAP7_75t_R + PLACED ( 1998 3780 ) N ;
    - u_logic_81 INVx1_ASAP7_75t_R + PLACED ( 2700 3780 ) N ;
    - u_logic_82 INVx1_ASAP7_75t_R + PLACED ( 3348 3780 ) N ;
    - u_logic_83 INVx1_ASAP7_75t_R + PLACED ( 4050 3780 ) N ;
    - u_logic_84 INVx1_ASAP7_75t_R + PLACED ( 4752 3780 ) N ;
    - u_logic_85 INVx1_ASAP7_75t_R + PLACED ( 5454 3780 ) N ;
    - u_logic_86 INVx1_ASAP7_75t_R + PLACED ( 6156 3780 ) N ;
    - u_logic_87 INVx1_ASAP7_75t_R + PLACED ( 6858 3780 ) N ;
    - u_logic_88 INVx1_ASAP7_75t_R + PLACED ( 7560 3780 ) N ;
    - u_logic_89 INVx1_ASAP7_75t_R + PLACED ( 8262 3780 ) N ;
    - u_logic_90 INVx1_ASAP7_75t_R + PLACED ( 8964 3780 ) N ;
    - u_logic_91 INVx1_ASAP7_75t_R + PLACED ( 9666 3780 ) N ;
    - u_logic_92 INVx1_ASAP7_75t_R + PLACED ( 10368 3780 ) N ;
    - u_logic_93 INVx1_ASAP7_75t_R + PLACED ( 11070 3780 ) N ;
    - u_logic_94 INVx1_ASAP7_75t_R + PLACED ( 11772 3780 ) N ;
    - u_logic_95 INVx1_ASAP7_75t_R + PLACED ( 12474 3780 ) N ;
    - u_logic_96 INVx1_ASAP7_75t_R + PLACED ( 13176 3780 ) N ;
    - u_logic_97 INVx1_ASAP7_75t_R + PLACED ( 13878 3780 ) N ;
    - u_logic_98 INVx1_ASAP7_75t_R + PLACED ( 14580 3780 ) N ;
    - u_logic_99 INVx1_ASAP7_75t_R + PLACED ( 15282 3780 ) N ;
    - u_logic_100 INVx1_ASAP7_75t_R + PLACED ( 15984 3780 ) N ;
    - u_logic_101 INVx1_ASAP7_75t_R + PLACED ( 16686 3780 ) N ;
    - u_logic_102 INVx1_ASAP7_75t_R + PLACED ( 17388 3780 ) N ;
    - u_logic_103 INVx1_ASAP7_75t_R + PLACED ( 18090 3780 ) N ;
    - u_logic_104 INVx1_ASAP7_75t_R + PLACED ( 18792 3780 ) N ;
    - u_logic_105 INVx1_ASAP7_75t_R + PLACED ( 19494 3780 ) N ;
    - u_logic_106 INVx1_ASAP7_75t_R + PLACED ( 20196 3780 ) N ;
    - u_logic_107 INVx1_ASAP7_75t_R + PLACED ( 20898 3780 ) N ;
    - u_logic_108 INVx1_ASAP7_75t_R + PLACED ( 21546 3780 ) N ;
    - u_logic_109 INVx1_ASAP7_75t_R + PLACED ( 22248 3780 ) N ;
    - u_logic_110 INVx1_ASAP7_75t_R + PLACED ( 22950 3780 ) N ;
    - u_logic_111 INVx1_ASAP7_75t_R + PLACED ( 23652 3780 ) N ;
    - u_logic_112 INVx1_ASAP7_75t_R + PLACED ( 24354 3780 ) N ;
    - u_logic_113 INVx1_ASAP7_75t_R + PLACED ( 25056 3780 ) N ;
    - u_logic_114 INVx1_ASAP7_75t_R + PLACED ( 25758 3780 ) N ;
    - u_logic_115 INVx1_ASAP7_75t_R + PLACED ( 26460 3780 ) N ;
    - u_logic_116 INVx1_ASAP7_75t_R + PLACED ( 27162 3780 ) N ;
    - u_logic_117 INVx1_ASAP7_75t_R + PLACED ( 27864 3780 ) N ;
    - u_logic_118 INVx1_ASAP7_75t_R + PLACED ( 28566 3780 ) N ;
    - u_logic_119 INVx1_ASAP7_75t_R + PLACED ( 29268 3780 ) N ;
    - u_logic_120 INVx1_ASAP7_75t_R + PLACED ( 1998 4590 ) N ;
    - u_logic_121 INVx1_ASAP7_75t_R + PLACED ( 2700 4590 ) N ;
    - u_logic_122 INVx1_ASAP7_75t_R + PLACED ( 3348 4590 ) N ;
    - u_logic_123 INVx1_ASAP7_75t_R + PLACED ( 4050 4590 ) N ;
    - u_logic_124 INVx1_ASAP7_75t_R + PLACED ( 4752 4590 ) N ;
    - u_logic_125 INVx1_ASAP7_75t_R + PLACED ( 5454 4590 ) N ;
    - u_logic_126 INVx1_ASAP7_75t_R + PLACED ( 6156 4590 ) N ;
    - u_logic_127 INVx1_ASAP7_75t_R + PLACED ( 6858 4590 ) N ;
    - u_logic_128 INVx1_ASAP7_75t_R + PLACED ( 7560 4590 ) N ;
    - u_logic_129 INVx1_ASAP7_75t_R + PLACED ( 8262 4590 ) N ;
    - u_logic_130 INVx1_ASAP7_75t_R + PLACED ( 8964 4590 ) N ;
    - u_logic_131 INVx1_ASAP7_75t_R + PLACED ( 9666 4590 ) N ;
    - u_logic_132 INVx1_ASAP7_75t_R + PLACED ( 10368 4590 ) N ;
    - u_logic_133 INVx1_ASAP7_75t_R + PLACED ( 11070 4590 ) N ;
    - u_logic_134 INVx1_ASAP7_75t_R + PLACED ( 11772 4590 ) N ;
    - u_logic_135 INVx1_ASAP7_75t_R + PLACED ( 12474 4590 ) N ;
    - u_logic_136 INVx1_ASAP7_75t_R + PLACED ( 13176 4590 ) N ;
    - u_logic_137 INVx1_ASAP7_75t_R + PLACED ( 13878 4590 ) N ;
    - u_logic_138 INVx1_ASAP7_75t_R + PLACED ( 14580 4590 ) N ;
    - u_logic_139 INVx1_ASAP7_75t_R + PLACED ( 15282 4590 ) N ;
    - u_logic_140 INVx1_ASAP7_75t_R + PLACED ( 15984 4590 ) N ;
    - u_logic_141 INVx1_ASAP7_75t_R + PLACED ( 16686 4590 ) N ;
    - u_logic_142 INVx1_ASAP7_75t_R + PLACED ( 17388 4590 ) N ;
    - u_logic_143 INVx1_ASAP7_75t_R + PLACED ( 18090 4590 ) N ;
    - u_logic_144 INVx1_ASAP7_75t_R + PLACED ( 18792 4590 ) N ;
    - u_logic_145 INVx1_ASAP7_75t_R + PLACED ( 19494 4590 ) N ;
    - u_logic_146 INVx1_ASAP7_75t_R + PLACED ( 20196 4590 ) N ;
    - u_logic_147 INVx1_ASAP7_75t_R + PLACED ( 20898 4590 ) N ;
    - u_logic_148 INVx1_ASAP7_75t_R + PLACED ( 21546 4590 ) N ;
    - u_logic_149 INVx1_ASAP7_75t_R + PLACED ( 22248 4590 ) N ;
    - u_logic_150 INVx1_ASAP7_75t_R + PLACED ( 22950 4590 ) N ;
    - u_logic_151 INVx1_ASAP7_75t_R + PLACED ( 23652 4590 ) N ;
    - u_logic_152 INVx1_ASAP7_75t_R + PLACED ( 24354 4590 ) N ;
    - u_logic_153 INVx1_ASAP7_75t_R + PLACED ( 25056 4590 ) N ;
    - u_logic_154 INVx1_ASAP7_75t_R + PLACED ( 25758 4590 ) N ;
    - u_logic_155 INVx1_ASAP7_75t_R + PLACED ( 26460 4590 ) N ;
    - u_logic_156 INVx1_ASAP7_75t_R + PLACED ( 27162 4590 ) N ;
    - u_logic_157 INVx1_ASAP7_75t_R + PLACED ( 27864 4590 ) N ;
    - u_logic_158 INVx1_ASAP7_75t_R + PLACED ( 28566 4590 ) N ;
    - u_logic_159 INVx1_ASAP7_75t_R + PLACED ( 29268 4590 ) N ;
    - u_logic_160 INVx1_ASAP7_75t_R + PLACED ( 1998 5400 ) N ;
    - u_logic_161 INVx1_ASAP7_75t_R + PLACED ( 2700 5400 ) N ;
    - u_logic_162 INVx1_ASAP7_75t_R + PLACED ( 3348 5400 ) N ;
    - u_logic_163 INVx1_ASAP7_75t_R + PLACED ( 4050 5400 ) N ;
    - u_logic_164 INVx1_ASAP7_75t_R + PLACED ( 4752 5400 ) N ;
    - u_logic_165 INVx1_ASAP7_75t_R + PLACED ( 5454 5400 ) N ;
    - u_logic_166 INVx1_ASAP7_75t_R + PLACED ( 6156 5400 ) N ;
    - u_logic_167 INVx1_ASAP7_75t_R + PLACED ( 6858 5400 ) N ;
    - u_logic_168 INVx1_ASAP7_75t_R + PLACED ( 7560 5400 ) N ;
    - u_logic_169 INVx1_ASAP7_75t_R + PLACED ( 8262 5400 ) N ;
    - u_logic_170 INVx1_ASAP7_75t_R + PLACED ( 8964 5400 ) N ;
    - u_logic_171 INVx1_ASAP7_75t_R + PLACED ( 9666 5400 ) N ;
    - u_logic_172 INVx1_ASAP7_75t_R + PLACED ( 10368 5400 ) N ;
    - u_logic_173 INVx1_ASAP7_75t_R + PLACED ( 11070 5400 ) N ;
    - u_logic_174 INVx1_ASAP7_75t_R + PLACED ( 11772 5400 ) N ;
    - u_logic_175 INVx1_ASAP7_75t_R + PLACED ( 12474 5400 ) N ;
    - u_logic_176 INVx1_ASAP7_75t_R + PLACED ( 13176 5400 ) N ;
    - u_logic_177 INVx1_ASAP7_75t_R + PLACED ( 13878 5400 ) N ;
    - u_logic_178 INVx1_ASAP7_75t_R + PLACED ( 14580 5400 ) N ;
    - u_logic_179 INVx1_ASAP7_75t_R + PLACED ( 15282 5400 ) N ;
    - u_logic_180 INVx1_ASAP7_75t_R + PLACED ( 15984 5400 ) N ;
    - u_logic_181 INVx1_ASAP7_75t_R + PLACED ( 16686 5400 ) N ;
    - u_logic_182 INVx1_ASAP7_75t_R + PLACED ( 17388 5400 ) N ;
    - u_logic_183 INVx1_ASAP7_75t_R + PLACED ( 18090 5400 ) N ;
    - u_logic_184 INVx1_ASAP7_75t_R + PLACED ( 18792 5400 ) N ;
    - u_logic_185 INVx1_ASAP7_75t_R + PLACED ( 19494 5400 ) N ;
    - u_logic_186 INVx1_ASAP7_75t_R + PLACED ( 20196 5400 ) N ;
    - u_logic_187 INVx1_ASAP7_75t_R + PLACED ( 20898 5400 ) N ;
    - u_logic_188 INVx1_ASAP7_75t_R + PLACED ( 21546 5400 ) N ;
    - u_logic_189 INVx1_ASAP7_75t_R + PLACED ( 22248 5400 ) N ;
    - u_logic_190 INVx1_ASAP7_75t_R + PLACED ( 22950 5400 ) N ;
    - u_logic_191 INVx1_ASAP7_75t_R + PLACED ( 23652 5400 ) N ;
    - u_logic_192 INVx1_ASAP7_75t_R + PLACED ( 24354 5400 ) N ;
    - u_logic_193 INVx1_ASAP7_75t_R + PLACED ( 25056 5400 ) N ;
    - u_logic_194 INVx1_ASAP7_75t_R + PLACED ( 25758 5400 ) N ;
    - u_logic_195 INVx1_ASAP7_75t_R + PLACED ( 26460 5400 ) N ;
    - u_logic_196 INVx1_ASAP7_75t_R + PLACED ( 27162 5400 ) N ;
    - u_logic_197 INVx1_ASAP7_75t_R + PLACED ( 27864 5400 ) N ;
    - u_logic_198 INVx1_ASAP7_75t_R + PLACED ( 28566 5400 ) N ;
    - u_logic_199 INVx1_ASAP7_75t_R + PLACED ( 29268 5400 ) N ;
    - u_logic_200 INVx1_ASAP7_75t_R + PLACED ( 1998 6210 ) N ;
    - u_logic_201 INVx1_ASAP7_75t_R + PLACED ( 2700 6210 ) N ;
    - u_logic_202 INVx1_ASAP7_75t_R + PLACED ( 3348 6210 ) N ;
    - u_logic_203 INVx1_ASAP7_75t_R + PLACED ( 4050 6210 ) N ;
    - u_logic_204 INVx1_ASAP7_75t_R + PLACED ( 4752 6210 ) N ;
    - u_logic_205 INVx1_ASAP7_75t_R + PLACED ( 5454 6210 ) N ;
    - u_logic_206 INVx1_ASAP7_75t_R + PLACED ( 6156 6210 ) N ;
    - u_logic_207 INVx1_ASAP7_75t_R + PLACED ( 6858 6210 ) N ;
    - u_logic_208 INVx1_ASAP7_75t_R + PLACED ( 7560 6210 ) N ;
    - u_logic_209 INVx1_ASAP7_75t_R + PLACED ( 8262 6210 ) N ;
    - u_logic_210 INVx1_ASAP7_75t_R + PLACED ( 8964 6210 ) N ;
    - u_logic_211 INVx1_ASAP7_75t_R + PLACED ( 9666 6210 ) N ;
    - u_logic_212 INVx1_ASAP7_75t_R + PLACED ( 10368 6210 ) N ;
    - u_logic_213 INVx1_ASAP7_75t_R + PLACED ( 11070 6210 ) N ;
    - u_logic_214 INVx1_ASAP7_75t_R + PLACED ( 11772 6210 ) N ;
    - u_logic_215 INVx1_ASAP7_75t_R + PLACED ( 12474 6210 ) N ;
    - u_logic_216 INVx1_ASAP7_75t_R + PLACED ( 13176 6210 ) N ;
    - u_logic_217 INVx1_ASAP7_75t_R + PLACED ( 13878 6210 ) N ;
    - u_logic_218 INVx1_ASAP7_75t_R + PLACED ( 14580 6210 ) N ;
    - u_logic_219 INVx1_ASAP7_75t_R + PLACED ( 15282 6210 ) N ;
    - u_logic_220 INVx1_ASAP7_75t_R + PLACED ( 15984 6210 ) N ;
    - u_logic_221 INVx1_ASAP7_75t_R + PLACED ( 16686 6210 ) N ;
    - u_logic_222 INVx1_ASAP7_75t_R + PLACED ( 17388 6210 ) N ;
    - u_logic_223 INVx1_ASAP7_75t_R + PLACED ( 18090 6210 ) N ;
    - u_logic_224 INVx1_ASAP7_75t_R + PLACED ( 18792 6210 ) N ;
    - u_logic_225 INVx1_ASAP7_75t_R + PLACED ( 19494 6210 ) N ;
    - u_logic_226 INVx1_ASAP7_75t_R + PLACED ( 20196 6210 ) N ;
    - u_logic_227 INVx1_ASAP7_75t_R + PLACED ( 20898 6210 ) N ;
    - u_logic_228 INVx1_ASAP7_75t_R + PLACED ( 21546 6210 ) N ;
    - u_logic_229 INVx1_ASAP7_75t_R + PLACED ( 22248 6210 ) N ;
    - u_logic_230 INVx1_ASAP7_75t_R + PLACED ( 22950 6210 ) N ;
    - u_logic_231 INVx1_ASAP7_75t_R + PLACED ( 23652 6210 ) N ;
    - u_logic_232 INVx1_ASAP7_75t_R + PLACED ( 24354 6210 ) N ;
    - u_logic_233 INVx1_ASAP7_75t_R + PLACED ( 25056 6210 ) N ;
    - u_logic_234 INVx1_ASAP7_75t_R + PLACED ( 25758 6210 ) N ;
    - u_logic_235 INVx1_ASAP7_75t_R + PLACED ( 26460 6210 ) N ;
    - u_logic_236 INVx1_ASAP7_75t_R + PLACED ( 27162 6210 ) N ;
    - u_logic_237 INVx1_ASAP7_75t_R + PLACED ( 27864 6210 ) N ;
    - u_logic_238 INVx1_ASAP7_75t_R + PLACED ( 28566 6210 ) N ;
    - u_logic_239 INVx1_ASAP7_75t_R + PLACED ( 29268 6210 ) N ;
    - u_logic_240 INVx1_ASAP7_75t_R + PLACED ( 1998 7020 ) N ;
    - u_logic_241 INVx1_ASAP7_75t_R + PLACED ( 2700 7020 ) N ;
    - u_logic_242 INVx1_ASAP7_75t_R + PLACED ( 3348 7020 ) N ;
    - u_logic_243 INVx1_ASAP7_75t_R + PLACED ( 4050 7020 ) N ;
    - u_logic_244 INVx1_ASAP7_75t_R + PLACED ( 4752 7020 ) N ;
    - u_logic_245 INVx1_ASAP7_75t_R + PLACED ( 5454 7020 ) N ;
    - u_logic_246 INVx1_ASAP7_75t_R + PLACED ( 6156 7020 ) N ;
    - u_logic_247 INVx1_ASAP7_75t_R + PLACED ( 6858 7020 ) N ;
    - u_logic_248 INVx1_ASAP7_75t_R + PLACED ( 7560 7020 ) N ;
    - u_logic_249 INVx1_ASAP7_75t_R + PLACED ( 8262 7020 ) N ;
    - u_logic_250 INVx1_ASAP7_75t_R + PLACED ( 8964 7020 ) N ;
    - u_logic_251 INVx1_ASAP7_75t_R + PLACED ( 9666 7020 ) N ;
    - u_logic_252 INVx1_ASAP7_75t_R + PLACED ( 10368 7020 ) N ;
    - u_logic_253 INVx1_ASAP7_75t_R + PLACED ( 11070 7020 ) N ;
    - u_logic_254 INVx1_ASAP7_75t_R + PLACED ( 11772 7020 ) N ;
    - u_logic_255 INVx1_ASAP7_75t_R + PLACED ( 12474 7020 ) N ;
    - u_logic_256 INVx1_ASAP7_75t_R + PLACED ( 13176 7020 ) N ;
    - u_logic_257 INVx1_ASAP7_75t_R + PLACED ( 13878 7020 ) N ;
    - u_logic_258 INVx1_ASAP7_75t_R + PLACED ( 14580 7020 ) N ;
    - u_logic_259 INVx1_ASAP7_75t_R + PLACED ( 15282 7020 ) N ;
    - u_logic_260 INVx1_ASAP7_75t_R + PLACED ( 15984 7020 ) N ;
    - u_logic_261 INVx1_ASAP7_75t_R + PLACED ( 16686 7020 ) N ;
    - u_logic_262 INVx1_ASAP7_75t_R + PLACED ( 17388 7020 ) N ;
    - u_logic_263 INVx1_ASAP7_75t_R + PLACED ( 18090 7020 ) N ;
    - u_logic_264 INVx1_ASAP7_75t_R + PLACED ( 18792 7020 ) N ;
    - u_logic_265 INVx1_ASAP7_75t_R + PLACED ( 19494 7020 ) N ;
    - u_logic_266 INVx1_ASAP7_75t_R + PLACED ( 20196 7020 ) N ;
    - u_logic_267 INVx1_ASAP7_75t_R + PLACED ( 20898 7020 ) N ;
    - u_logic_268 INVx1_ASAP7_75t_R + PLACED ( 21546 7020 ) N ;
    - u_logic_269 INVx1_ASAP7_75t_R + PLACED ( 22248 7020 ) N ;
    - u_logic_270 INVx1_ASAP7_75t_R + PLACED ( 22950 7020 ) N ;
    - u_logic_271 INVx1_ASAP7_75t_R + PLACED ( 23652 7020 ) N ;
    - u_logic_272 INVx1_ASAP7_75t_R + PLACED ( 24354 7020 ) N ;
    - u_logic_273 INVx1_ASAP7_75t_R + PLACED ( 25056 7020 ) N ;
    - u_logic_274 INVx1_ASAP7_75t_R + PLACED ( 25758 7020 ) N ;
    - u_logic_275 INVx1_ASAP7_75t_R + PLACED ( 26460 7020 ) N ;
    - u_logic_276 INVx1_ASAP7_75t_R + PLACED ( 27162 7020 ) N ;
    - u_logic_277 INVx1_ASAP7_75t_R + PLACED ( 27864 7020 ) N ;
    - u_logic_278 INVx1_ASAP7_75t_R + PLACED ( 28566 7020 ) N ;
    - u_logic_279 INVx1_ASAP7_75t_R + PLACED ( 29268 7020 ) N ;
    - u_logic_280 INVx1_ASAP7_75t_R + PLACED ( 1998 7830 ) N ;
    - u_logic_281 INVx1_ASAP7_75t_R + PLACED ( 2700 7830 ) N ;
    - u_logic_282 INVx1_ASAP7_75t_R + PLACED ( 3348 7830 ) N ;
    - u_logic_283 INVx1_ASAP7_75t_R + PLACED ( 4050 7830 ) N ;
    - u_logic_284 INVx1_ASAP7_75t_R + PLACED ( 4752 7830 ) N ;
    - u_logic_285 INVx1_ASAP7_75t_R + PLACED ( 5454 7830 ) N ;
    - u_logic_286 INVx1_ASAP7_75t_R + PLACED ( 6156 7830 ) N ;
    - u_logic_287 INVx1_ASAP7_75t_R + PLACED ( 6858 7830 ) N ;
    - u_logic_288 INVx1_ASAP7_75t_R + PLACED ( 7560 7830 ) N ;
    - u_logic_289 INVx1_ASAP7_75t_R + PLACED ( 8262 7830 ) N ;
    - u_logic_290 INVx1_ASAP7_75t_R + PLACED ( 8964 7830 ) N ;
    - u_logic_291 INVx1_ASAP7_75t_R + PLACED ( 9666 7830 ) N ;
    - u_logic_292 INVx1_ASAP7_75t_R + PLACED ( 10368 7830 ) N ;
    - u_logic_293 INVx1_ASAP7_75t_R + PLACED ( 11070 7830 ) N ;
    - u_logic_294 INVx1_ASAP7_75t_R + PLACED ( 11772 7830 ) N ;
    - u_logic_295 INVx1_ASAP7_75t_R + PLACED ( 12474 7830 ) N ;
    - u_logic_296 INVx1_ASAP7_75t_R + PLACED ( 13176 7830 ) N ;
    - u_logic_297 INVx1_ASAP7_75t_R + PLACED ( 13878 7830 ) N ;
    - u_logic_298 INVx1_ASAP7_75t_R + PLACED ( 14580 7830 ) N ;
    - u_logic_299 INVx1_ASAP7_75t_R + PLACED ( 15282 7830 ) N ;
    - u_logic_300 INVx1_ASAP7_75t_R + PLACED ( 15984 7830 ) N ;
    - u_logic_301 INVx1_ASAP7_75t_R + PLACED ( 16686 7830 ) N ;
    - u_logic_302 INVx1_ASAP7_75t_R + PLACED ( 17388 7830 ) N ;
    - u_logic_303 INVx1_ASAP7_75t_R + PLACED ( 18090 7830 ) N ;
    - u_logic_304 INVx1_ASAP7_75t_R + PLACED ( 18792 7830 ) N ;
    - u_logic_305 INVx1_ASAP7_75t_R + PLACED ( 19494 7830 ) N ;
    - u_logic_306 INVx1_ASAP7_75t_R + PLACED ( 20196 7830 ) N ;
    - u_logic_307 INVx1_ASAP7_75t_R + PLACED ( 20898 7830 ) N ;
    - u_logic_308 INVx1_ASAP7_75t_R + PLACED ( 21546 7830 ) N ;
    - u_logic_309 INVx1_ASAP7_75t_R + PLACED ( 22248 7830 ) N ;
    - u_logic_310 INVx1_ASAP7_75t_R + PLACED ( 22950 7830 ) N ;
    - u_logic_311 INVx1_ASAP7_75t_R + PLACED ( 23652 7830 ) N ;
    - u_logic_312 INVx1_ASAP7_75t_R + PLACED ( 24354 7830 ) N ;
    - u_logic_313 INVx1_ASAP7_75t_R + PLACED ( 25056 7830 ) N ;
    - u_logic_314 INVx1_ASAP7_75t_R + PLACED ( 25758 7830 ) N ;
    - u_logic_315 INVx1_ASAP7_75t_R + PLACED ( 26460 7830 ) N ;
    - u_logic_316 INVx1_ASAP7_75t_R + PLACED ( 27162 7830 ) N ;
    - u_logic_317 INVx1_ASAP7_75t_R + PLACED ( 27864 7830 ) N ;
    - u_logic_318 INVx1_ASAP7_75t_R + PLACED ( 28566 7830 ) N ;
    - u_logic_319 INVx1_ASAP7_75t_R + PLACED ( 29268 7830 ) N ;
    - u_logic_320 INVx1_ASAP7_75t_R + PLACED ( 1998 8640 ) N ;
    - u_logic_321 INVx1_ASAP7_75t_R + PLACED ( 2700 8640 ) N ;
    - u_logic_322 INVx1_ASAP7_75t_R + PLACED ( 3348 8640 ) N ;
    - u_logic_323 INVx1_ASAP7_75t_R + PLACED ( 4050 8640 ) N ;
    - u_logic_324 INVx1_ASAP7_75t_R + PLACED ( 4752 8640 ) N ;
    - u_logic_325 INVx1_ASAP7_75t_R + PLACED ( 5454 8640 ) N ;
    - u_logic_326 INVx1_ASAP7_75t_R + PLACED ( 6156 8640 ) N ;
    - u_logic_327 INVx1_ASAP7_75t_R + PLACED ( 6858 8640 ) N ;
    - u_logic_328 INVx1_ASAP7_75t_R + PLACED ( 7560 8640 ) N ;
    - u_logic_329 INVx1_ASAP7_75t_R + PLACED ( 8262 8640 ) N ;
    - u_logic_330 INVx1_ASAP7_75t_R + PLACED ( 8964 8640 ) N ;
    - u_logic_331 INVx1_ASAP7_75t_R + PLACED ( 9666 8640 ) N ;
    - u_logic_332 INVx1_ASAP7_75t_R + PLACED ( 10368 8640 ) N ;
    - u_logic_333 INVx1_ASAP7_75t_R + PLACED ( 11070 8640 ) N ;
    - u_logic_334 INVx1_ASAP7_75t_R + PLACED ( 11772 8640 ) N ;
    - u_logic_335 INVx1_ASAP7_75t_R + PLACED ( 12474 8640 ) N ;
    - u_logic_336 INVx1_ASAP7_75t_R + PLACED ( 13176 8640 ) N ;
    - u_logic_337 INVx1_ASAP7_75t_R + PLACED ( 13878 8640 ) N ;
    - u_logic_338 INVx1_ASAP7_75t_R + PLACED ( 14580 8640 ) N ;
    - u_logic_339 INVx1_ASAP7_75t_R + PLACED ( 15282 8640 ) N ;
    - u_logic_340 INVx1_ASAP7_75t_R + PLACED ( 15984 8640 ) N ;
    - u_logic_341 INVx1_ASAP7_75t_R + PLACED ( 16686 8640 ) N ;
    - u_logic_342 INVx1_ASAP7_75t_R + PLACED ( 17388 8640 ) N ;
    - u_logic_343 INVx1_ASAP7_75t_R + PLACED ( 18090 8640 ) N ;
    - u_logic_344 INVx1_ASAP7_75t_R + PLACED ( 18792 8640 ) N ;
    - u_logic_345 INVx1_ASAP7_75t_R + PLACED ( 19494 8640 ) N ;
    - u_logic_346 INVx1_ASAP7_75t_R + PLACED ( 20196 8640 ) N ;
    - u_logic_347 INVx1_ASAP7_75t_R + PLACED ( 20898 8640 ) N ;
    - u_logic_348 INVx1_ASAP7_75t_R + PLACED ( 21546 8640 ) N ;
    - u_logic_349 INVx1_ASAP7_75t_R + PLACED ( 22248 8640 ) N ;
    - u_logic_350 INVx1_ASAP7_75t_R + PLACED ( 22950 8640 ) N ;
    - u_logic_351 INVx1_ASAP7_75t_R + PLACED ( 23652 8640 ) N ;
    - u_logic_352 INVx1_ASAP7_75t_R + PLACED ( 24354 8640 ) N ;
    - u_logic_353 INVx1_ASAP7_75t_R + PLACED ( 25056 8640 ) N ;
    - u_logic_354 INVx1_ASAP7_75t_R + PLACED ( 25758 8640 ) N ;
    - u_logic_355 INVx1_ASAP7_75t_R + PLACED ( 26460 8640 ) N ;
    - u_logic_356 INVx1_ASAP7_75t_R + PLACED ( 27162 8640 ) N ;
    - u_logic_357 INVx1_ASAP7_75t_R + PLACED ( 27864 8640 ) N ;
    - u_logic_358 INVx1_ASAP7_75t_R + PLACED ( 28566 8640 ) N ;
    - u_logic_359 INVx1_ASAP7_75t_R + PLACED ( 29268 8640 ) N ;
    - u_logic_360 INVx1_ASAP7_75t_R + PLACED ( 1998 9450 ) N ;
    - u_logic_361 INVx1_ASAP7_75t_R + PLACED ( 2700 9450 ) N ;
    - u_logic_362 INVx1_ASAP7_75t_R + PLACED ( 3348 9450 ) N ;
    - u_logic_363 INVx1_ASAP7_75t_R + PLACED ( 4050 9450 ) N ;
    - u_logic_364 INVx1_ASAP7_75t_R + PLACED ( 4752 9450 ) N ;
    - u_logic_365 INVx1_ASAP7_75t_R + PLACED ( 5454 9450 ) N ;
    - u_logic_366 INVx1_ASAP7_75t_R + PLACED ( 6156 9450 ) N ;
    - u_logic_367 INVx1_ASAP7_75t_R + PLACED ( 6858 9450 ) N ;
    - u_logic_368 INVx1_ASAP7_75t_R + PLACED ( 7560 9450 ) N ;
    - u_logic_369 INVx1_ASAP7_75t_R + PLACED ( 8262 9450 ) N ;
    - u_logic_370 INVx1_ASAP7_75t_R + PLACED ( 8964 9450 ) N ;
    - u_logic_371 INVx1_ASAP7_75t_R + PLACED ( 9666 9450 ) N ;
    - u_logic_372 INVx1_ASAP7_75t_R + PLACED ( 10368 9450 ) N ;
    - u_logic_373 INVx1_ASAP7_75t_R + PLACED ( 11070 9450 ) N ;
    - u_logic_374 INVx1_ASAP7_75t_R + PLACED ( 11772 9450 ) N ;
    - u_logic_375 INVx1_ASAP7_75t_R + PLACED ( 12474 9450 ) N ;
    - u_logic_376 INVx1_ASAP7_75t_R + PLACED ( 13176 9450 ) N ;
    - u_logic_377 INVx1_ASAP7_75t_R + PLACED ( 13878 9450 ) N ;
    - u_logic_378 INVx1_ASAP7_75t_R + PLACED ( 14580 9450 ) N ;
    - u_logic_379 INVx1_ASAP7_75t_R + PLACED ( 15282 9450 ) N ;
    - u_logic_380 INVx1_ASAP7_75t_R + PLACED ( 15984 9450 ) N ;
    - u_logic_381 INVx1_ASAP7_75t_R + PLACED ( 16686 9450 ) N ;
    - u_logic_382 INVx1_ASAP7_75t_R + PLACED ( 17388 9450 ) N ;
    - u_logic_383 INVx1_ASAP7_75t_R + PLACED ( 18090 9450 ) N ;
    - u_logic_384 INVx1_ASAP7_75t_R + PLACED ( 18792 9450 ) N ;
    - u_logic_385 INVx1_ASAP7_75t_R + PLACED ( 19494 9450 ) N ;
    - u_logic_386 INVx1_ASAP7_75t_R + PLACED ( 20196 9450 ) N ;
    - u_logic_387 INVx1_ASAP7_75t_R + PLACED ( 20898 9450 ) N ;
    - u_logic_388 INVx1_ASAP7_75t_R + PLACED ( 21546 9450 ) N ;
    - u_logic_389 INVx1_ASAP7_75t_R + PLACED ( 22248 9450 ) N ;
    - u_logic_390 INVx1_ASAP7_75t_R + PLACED ( 22950 9450 ) N ;
    - u_logic_391 INVx1_ASAP7_75t_R + PLACED ( 23652 9450 ) N ;
    - u_logic_392 INVx1_ASAP7_75t_R + PLACED ( 24354 9450 ) N ;
    - u_logic_393 INVx1_ASAP7_75t_R + PLACED ( 25056 9450 ) N ;
    - u_logic_394 INVx1_ASAP7_75t_R + PLACED ( 25758 9450 ) N ;
    - u_logic_395 INVx1_ASAP7_75t_R + PLACED ( 26460 9450 ) N ;
    - u_logic_396 INVx1_ASAP7_75t_R + PLACED ( 27162 9450 ) N ;
    - u_logic_397 INVx1_ASAP7_75t_R + PLACED ( 27864 9450 ) N ;
    - u_logic_398 INVx1_ASAP7_75t_R + PLACED ( 28566 9450 ) N ;
    - u_logic_399 INVx1_ASAP7_75t_R + PLACED ( 29268 9450 ) N ;
    - spare_i000_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 13500 11880 ) N ;
    - spare_i000_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 13824 11880 ) N ;
    - spare_i000_and2 AND2x2_ASAP7_75t_L + FIXED ( 14148 11880 ) N ;
    - spare_i000_or2 OR2x2_ASAP7_75t_L + FIXED ( 14472 11880 ) N ;
    - spare_i000_nand3 NAND3x1_ASAP7_75t_L + FIXED ( 14796 11880 ) N ;
    - spare_i000_nor3 NOR3x1_ASAP7_75t_L + FIXED ( 15390 11880 ) N ;
    - spare_i000_nand4 NAND4xp75_ASAP7_75t_L + FIXED ( 15984 11880 ) N ;
    - spare_i000_nor4 NOR4xp75_ASAP7_75t_L + FIXED ( 16740 11880 ) N ;
    - spare_i000_inv_0 INVx2_ASAP7_75t_L + FIXED ( 17496 11880 ) N ;
    - spare_i000_inv_1 INVx2_ASAP7_75t_L + FIXED ( 17712 11880 ) N ;
    - spare_i000_aoi21 AOI21x1_ASAP7_75t_L + FIXED ( 17928 11880 ) N ;
    - spare_i000_oai21 OAI21x1_ASAP7_75t_L + FIXED ( 13500 12150 ) FS ;
    - spare_i000_xor2 XOR2x1_ASAP7_75t_L + FIXED ( 13932 12150 ) FS ;
    - spare_i000_buf BUFx4_ASAP7_75t_L + FIXED ( 14580 12150 ) FS ;
    - spare_i000_flop SDFHx1_ASAP7_75t_L + FIXED ( 14958 12150 ) FS ;
    - spare_i000_tie TIELOx1_ASAP7_75t_L + FIXED ( 16308 12150 ) FS ;
END COMPONENTS
NETS 1 ;
    - spare_i000_tie_lo ( spare_i000_nand2 A ) ( spare_i000_nand2 B ) ( spare_i000_nor2 A ) ( spare_i000_nor2 B ) ( spare_i000_and2 A ) ( spare_i000_and2 B ) ( spare_i000_or2 A ) ( spare_i000_or2 B ) ( spare_i000_nand3 A ) ( spare_i000_nand3 B ) ( spare_i000_nand3 C ) ( spare_i000_nor3 A ) ( spare_i000_nor3 B ) ( spare_i000_nor3 C ) ( spare_i000_nand4 A ) ( spare_i000_nand4 B ) ( spare_i000_nand4 C ) ( spare_i000_nand4 D ) ( spare_i000_nor4 A ) ( spare_i000_nor4 B ) ( spare_i000_nor4 C ) ( spare_i000_nor4 D ) ( spare_i000_inv_0 A ) ( spare_i000_inv_1 A ) ( spare_i000_aoi21 A1 ) ( spare_i000_aoi21 A2 ) ( spare_i000_aoi21 B ) ( spare_i000_oai21 A1 ) ( spare_i000_oai21 A2 ) ( spare_i000_oai21 B ) ( spare_i000_xor2 A ) ( spare_i000_xor2 B ) ( spare_i000_buf A ) ( spare_i000_flop CLK ) ( spare_i000_flop D ) ( spare_i000_flop SE ) ( spare_i000_flop SI ) ( spare_i000_tie L ) + USE SIGNAL ;
END NETS
END DESIGN
