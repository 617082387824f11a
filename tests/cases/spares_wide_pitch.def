# Bad input for scripts/spare_list.py: 396 plain cells and four spare clusters of
# one NAND2 and its tie each (1.0% of the standard cells), on a grid whose columns
# lie 250 um apart, over the 200 um pitch. The check must fail on the pitch alone.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN medll_chip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 404 ;
    - u_core.cell_0 sg13g2_nand2_1 + PLACED ( 400000 400000 ) N ;
    - u_core.cell_1 sg13g2_nand2_1 + PLACED ( 401920 400000 ) N ;
    - u_core.cell_2 sg13g2_nand2_1 + PLACED ( 403840 400000 ) N ;
    - u_core.cell_3 sg13g2_nand2_1 + PLACED ( 405760 400000 ) N ;
    - u_core.cell_4 sg13g2_nand2_1 + PLACED ( 407680 400000 ) N ;
    - u_core.cell_5 sg13g2_nand2_1 + PLACED ( 409600 400000 ) N ;
    - u_core.cell_6 sg13g2_nand2_1 + PLACED ( 411520 400000 ) N ;
    - u_core.cell_7 sg13g2_nand2_1 + PLACED ( 413440 400000 ) N ;
    - u_core.cell_8 sg13g2_nand2_1 + PLACED ( 415360 400000 ) N ;
    - u_core.cell_9 sg13g2_nand2_1 + PLACED ( 417280 400000 ) N ;
    - u_core.cell_10 sg13g2_nand2_1 + PLACED ( 419200 400000 ) N ;
    - u_core.cell_11 sg13g2_nand2_1 + PLACED ( 421120 400000 ) N ;
    - u_core.cell_12 sg13g2_nand2_1 + PLACED ( 423040 400000 ) N ;
    - u_core.cell_13 sg13g2_nand2_1 + PLACED ( 424960 400000 ) N ;
    - u_core.cell_14 sg13g2_nand2_1 + PLACED ( 426880 400000 ) N ;
    - u_core.cell_15 sg13g2_nand2_1 + PLACED ( 428800 400000 ) N ;
    - u_core.cell_16 sg13g2_nand2_1 + PLACED ( 430720 400000 ) N ;
    - u_core.cell_17 sg13g2_nand2_1 + PLACED ( 432640 400000 ) N ;
    - u_core.cell_18 sg13g2_nand2_1 + PLACED ( 434560 400000 ) N ;
    - u_core.cell_19 sg13g2_nand2_1 + PLACED ( 436480 400000 ) N ;
    - u_core.cell_20 sg13g2_nand2_1 + PLACED ( 438400 400000 ) N ;
    - u_core.cell_21 sg13g2_nand2_1 + PLACED ( 440320 400000 ) N ;
    - u_core.cell_22 sg13g2_nand2_1 + PLACED ( 442240 400000 ) N ;
    - u_core.cell_23 sg13g2_nand2_1 + PLACED ( 444160 400000 ) N ;
    - u_core.cell_24 sg13g2_nand2_1 + PLACED ( 446080 400000 ) N ;
    - u_core.cell_25 sg13g2_nand2_1 + PLACED ( 448000 400000 ) N ;
    - u_core.cell_26 sg13g2_nand2_1 + PLACED ( 449920 400000 ) N ;
    - u_core.cell_27 sg13g2_nand2_1 + PLACED ( 451840 400000 ) N ;
    - u_core.cell_28 sg13g2_nand2_1 + PLACED ( 453760 400000 ) N ;
    - u_core.cell_29 sg13g2_nand2_1 + PLACED ( 455680 400000 ) N ;
    - u_core.cell_30 sg13g2_nand2_1 + PLACED ( 457600 400000 ) N ;
    - u_core.cell_31 sg13g2_nand2_1 + PLACED ( 459520 400000 ) N ;
    - u_core.cell_32 sg13g2_nand2_1 + PLACED ( 461440 400000 ) N ;
    - u_core.cell_33 sg13g2_nand2_1 + PLACED ( 463360 400000 ) N ;
    - u_core.cell_34 sg13g2_nand2_1 + PLACED ( 465280 400000 ) N ;
    - u_core.cell_35 sg13g2_nand2_1 + PLACED ( 467200 400000 ) N ;
    - u_core.cell_36 sg13g2_nand2_1 + PLACED ( 469120 400000 ) N ;
    - u_core.cell_37 sg13g2_nand2_1 + PLACED ( 471040 400000 ) N ;
    - u_core.cell_38 sg13g2_nand2_1 + PLACED ( 472960 400000 ) N ;
    - u_core.cell_39 sg13g2_nand2_1 + PLACED ( 474880 400000 ) N ;
    - u_core.cell_40 sg13g2_nand2_1 + PLACED ( 476800 400000 ) N ;
    - u_core.cell_41 sg13g2_nand2_1 + PLACED ( 478720 400000 ) N ;
    - u_core.cell_42 sg13g2_nand2_1 + PLACED ( 480640 400000 ) N ;
    - u_core.cell_43 sg13g2_nand2_1 + PLACED ( 482560 400000 ) N ;
    - u_core.cell_44 sg13g2_nand2_1 + PLACED ( 484480 400000 ) N ;
    - u_core.cell_45 sg13g2_nand2_1 + PLACED ( 486400 400000 ) N ;
    - u_core.cell_46 sg13g2_nand2_1 + PLACED ( 488320 400000 ) N ;
    - u_core.cell_47 sg13g2_nand2_1 + PLACED ( 490240 400000 ) N ;
    - u_core.cell_48 sg13g2_nand2_1 + PLACED ( 492160 400000 ) N ;
    - u_core.cell_49 sg13g2_nand2_1 + PLACED ( 494080 400000 ) N ;
    - u_core.cell_50 sg13g2_nand2_1 + PLACED ( 496000 400000 ) N ;
    - u_core.cell_51 sg13g2_nand2_1 + PLACED ( 497920 400000 ) N ;
    - u_core.cell_52 sg13g2_nand2_1 + PLACED ( 499840 400000 ) N ;
    - u_core.cell_53 sg13g2_nand2_1 + PLACED ( 501760 400000 ) N ;
    - u_core.cell_54 sg13g2_nand2_1 + PLACED ( 503680 400000 ) N ;
    - u_core.cell_55 sg13g2_nand2_1 + PLACED ( 505600 400000 ) N ;
    - u_core.cell_56 sg13g2_nand2_1 + PLACED ( 507520 400000 ) N ;
    - u_core.cell_57 sg13g2_nand2_1 + PLACED ( 509440 400000 ) N ;
    - u_core.cell_58 sg13g2_nand2_1 + PLACED ( 511360 400000 ) N ;
    - u_core.cell_59 sg13g2_nand2_1 + PLACED ( 513280 400000 ) N ;
    - u_core.cell_60 sg13g2_nand2_1 + PLACED ( 515200 400000 ) N ;
    - u_core.cell_61 sg13g2_nand2_1 + PLACED ( 517120 400000 ) N ;
    - u_core.cell_62 sg13g2_nand2_1 + PLACED ( 519040 400000 ) N ;
    - u_core.cell_63 sg13g2_nand2_1 + PLACED ( 520960 400000 ) N ;
    - u_core.cell_64 sg13g2_nand2_1 + PLACED ( 522880 400000 ) N ;
    - u_core.cell_65 sg13g2_nand2_1 + PLACED ( 524800 400000 ) N ;
    - u_core.cell_66 sg13g2_nand2_1 + PLACED ( 526720 400000 ) N ;
    - u_core.cell_67 sg13g2_nand2_1 + PLACED ( 528640 400000 ) N ;
    - u_core.cell_68 sg13g2_nand2_1 + PLACED ( 530560 400000 ) N ;
    - u_core.cell_69 sg13g2_nand2_1 + PLACED ( 532480 400000 ) N ;
    - u_core.cell_70 sg13g2_nand2_1 + PLACED ( 534400 400000 ) N ;
    - u_core.cell_71 sg13g2_nand2_1 + PLACED ( 536320 400000 ) N ;
    - u_core.cell_72 sg13g2_nand2_1 + PLACED ( 538240 400000 ) N ;
    - u_core.cell_73 sg13g2_nand2_1 + PLACED ( 540160 400000 ) N ;
    - u_core.cell_74 sg13g2_nand2_1 + PLACED ( 542080 400000 ) N ;
    - u_core.cell_75 sg13g2_nand2_1 + PLACED ( 544000 400000 ) N ;
    - u_core.cell_76 sg13g2_nand2_1 + PLACED ( 545920 400000 ) N ;
    - u_core.cell_77 sg13g2_nand2_1 + PLACED ( 547840 400000 ) N ;
    - u_core.cell_78 sg13g2_nand2_1 + PLACED ( 549760 400000 ) N ;
    - u_core.cell_79 sg13g2_nand2_1 + PLACED ( 551680 400000 ) N ;
    - u_core.cell_80 sg13g2_nand2_1 + PLACED ( 553600 400000 ) N ;
    - u_core.cell_81 sg13g2_nand2_1 + PLACED ( 555520 400000 ) N ;
    - u_core.cell_82 sg13g2_nand2_1 + PLACED ( 557440 400000 ) N ;
    - u_core.cell_83 sg13g2_nand2_1 + PLACED ( 559360 400000 ) N ;
    - u_core.cell_84 sg13g2_nand2_1 + PLACED ( 561280 400000 ) N ;
    - u_core.cell_85 sg13g2_nand2_1 + PLACED ( 563200 400000 ) N ;
    - u_core.cell_86 sg13g2_nand2_1 + PLACED ( 565120 400000 ) N ;
    - u_core.cell_87 sg13g2_nand2_1 + PLACED ( 567040 400000 ) N ;
    - u_core.cell_88 sg13g2_nand2_1 + PLACED ( 568960 400000 ) N ;
    - u_core.cell_89 sg13g2_nand2_1 + PLACED ( 570880 400000 ) N ;
    - u_core.cell_90 sg13g2_nand2_1 + PLACED ( 572800 400000 ) N ;
    - u_core.cell_91 sg13g2_nand2_1 + PLACED ( 574720 400000 ) N ;
    - u_core.cell_92 sg13g2_nand2_1 + PLACED ( 576640 400000 ) N ;
    - u_core.cell_93 sg13g2_nand2_1 + PLACED ( 578560 400000 ) N ;
    - u_core.cell_94 sg13g2_nand2_1 + PLACED ( 580480 400000 ) N ;
    - u_core.cell_95 sg13g2_nand2_1 + PLACED ( 582400 400000 ) N ;
    - u_core.cell_96 sg13g2_nand2_1 + PLACED ( 584320 400000 ) N ;
    - u_core.cell_97 sg13g2_nand2_1 + PLACED ( 586240 400000 ) N ;
    - u_core.cell_98 sg13g2_nand2_1 + PLACED ( 588160 400000 ) N ;
    - u_core.cell_99 sg13g2_nand2_1 + PLACED ( 590080 400000 ) N ;
    - u_core.cell_100 sg13g2_nand2_1 + PLACED ( 400000 403780 ) N ;
    - u_core.cell_101 sg13g2_nand2_1 + PLACED ( 401920 403780 ) N ;
    - u_core.cell_102 sg13g2_nand2_1 + PLACED ( 403840 403780 ) N ;
    - u_core.cell_103 sg13g2_nand2_1 + PLACED ( 405760 403780 ) N ;
    - u_core.cell_104 sg13g2_nand2_1 + PLACED ( 407680 403780 ) N ;
    - u_core.cell_105 sg13g2_nand2_1 + PLACED ( 409600 403780 ) N ;
    - u_core.cell_106 sg13g2_nand2_1 + PLACED ( 411520 403780 ) N ;
    - u_core.cell_107 sg13g2_nand2_1 + PLACED ( 413440 403780 ) N ;
    - u_core.cell_108 sg13g2_nand2_1 + PLACED ( 415360 403780 ) N ;
    - u_core.cell_109 sg13g2_nand2_1 + PLACED ( 417280 403780 ) N ;
    - u_core.cell_110 sg13g2_nand2_1 + PLACED ( 419200 403780 ) N ;
    - u_core.cell_111 sg13g2_nand2_1 + PLACED ( 421120 403780 ) N ;
    - u_core.cell_112 sg13g2_nand2_1 + PLACED ( 423040 403780 ) N ;
    - u_core.cell_113 sg13g2_nand2_1 + PLACED ( 424960 403780 ) N ;
    - u_core.cell_114 sg13g2_nand2_1 + PLACED ( 426880 403780 ) N ;
    - u_core.cell_115 sg13g2_nand2_1 + PLACED ( 428800 403780 ) N ;
    - u_core.cell_116 sg13g2_nand2_1 + PLACED ( 430720 403780 ) N ;
    - u_core.cell_117 sg13g2_nand2_1 + PLACED ( 432640 403780 ) N ;
    - u_core.cell_118 sg13g2_nand2_1 + PLACED ( 434560 403780 ) N ;
    - u_core.cell_119 sg13g2_nand2_1 + PLACED ( 436480 403780 ) N ;
    - u_core.cell_120 sg13g2_nand2_1 + PLACED ( 438400 403780 ) N ;
    - u_core.cell_121 sg13g2_nand2_1 + PLACED ( 440320 403780 ) N ;
    - u_core.cell_122 sg13g2_nand2_1 + PLACED ( 442240 403780 ) N ;
    - u_core.cell_123 sg13g2_nand2_1 + PLACED ( 444160 403780 ) N ;
    - u_core.cell_124 sg13g2_nand2_1 + PLACED ( 446080 403780 ) N ;
    - u_core.cell_125 sg13g2_nand2_1 + PLACED ( 448000 403780 ) N ;
    - u_core.cell_126 sg13g2_nand2_1 + PLACED ( 449920 403780 ) N ;
    - u_core.cell_127 sg13g2_nand2_1 + PLACED ( 451840 403780 ) N ;
    - u_core.cell_128 sg13g2_nand2_1 + PLACED ( 453760 403780 ) N ;
    - u_core.cell_129 sg13g2_nand2_1 + PLACED ( 455680 403780 ) N ;
    - u_core.cell_130 sg13g2_nand2_1 + PLACED ( 457600 403780 ) N ;
    - u_core.cell_131 sg13g2_nand2_1 + PLACED ( 459520 403780 ) N ;
    - u_core.cell_132 sg13g2_nand2_1 + PLACED ( 461440 403780 ) N ;
    - u_core.cell_133 sg13g2_nand2_1 + PLACED ( 463360 403780 ) N ;
    - u_core.cell_134 sg13g2_nand2_1 + PLACED ( 465280 403780 ) N ;
    - u_core.cell_135 sg13g2_nand2_1 + PLACED ( 467200 403780 ) N ;
    - u_core.cell_136 sg13g2_nand2_1 + PLACED ( 469120 403780 ) N ;
    - u_core.cell_137 sg13g2_nand2_1 + PLACED ( 471040 403780 ) N ;
    - u_core.cell_138 sg13g2_nand2_1 + PLACED ( 472960 403780 ) N ;
    - u_core.cell_139 sg13g2_nand2_1 + PLACED ( 474880 403780 ) N ;
    - u_core.cell_140 sg13g2_nand2_1 + PLACED ( 476800 403780 ) N ;
    - u_core.cell_141 sg13g2_nand2_1 + PLACED ( 478720 403780 ) N ;
    - u_core.cell_142 sg13g2_nand2_1 + PLACED ( 480640 403780 ) N ;
    - u_core.cell_143 sg13g2_nand2_1 + PLACED ( 482560 403780 ) N ;
    - u_core.cell_144 sg13g2_nand2_1 + PLACED ( 484480 403780 ) N ;
    - u_core.cell_145 sg13g2_nand2_1 + PLACED ( 486400 403780 ) N ;
    - u_core.cell_146 sg13g2_nand2_1 + PLACED ( 488320 403780 ) N ;
    - u_core.cell_147 sg13g2_nand2_1 + PLACED ( 490240 403780 ) N ;
    - u_core.cell_148 sg13g2_nand2_1 + PLACED ( 492160 403780 ) N ;
    - u_core.cell_149 sg13g2_nand2_1 + PLACED ( 494080 403780 ) N ;
    - u_core.cell_150 sg13g2_nand2_1 + PLACED ( 496000 403780 ) N ;
    - u_core.cell_151 sg13g2_nand2_1 + PLACED ( 497920 403780 ) N ;
    - u_core.cell_152 sg13g2_nand2_1 + PLACED ( 499840 403780 ) N ;
    - u_core.cell_153 sg13g2_nand2_1 + PLACED ( 501760 403780 ) N ;
    - u_core.cell_154 sg13g2_nand2_1 + PLACED ( 503680 403780 ) N ;
    - u_core.cell_155 sg13g2_nand2_1 + PLACED ( 505600 403780 ) N ;
    - u_core.cell_156 sg13g2_nand2_1 + PLACED ( 507520 403780 ) N ;
    - u_core.cell_157 sg13g2_nand2_1 + PLACED ( 509440 403780 ) N ;
    - u_core.cell_158 sg13g2_nand2_1 + PLACED ( 511360 403780 ) N ;
    - u_core.cell_159 sg13g2_nand2_1 + PLACED ( 513280 403780 ) N ;
    - u_core.cell_160 sg13g2_nand2_1 + PLACED ( 515200 403780 ) N ;
    - u_core.cell_161 sg13g2_nand2_1 + PLACED ( 517120 403780 ) N ;
    - u_core.cell_162 sg13g2_nand2_1 + PLACED ( 519040 403780 ) N ;
    - u_core.cell_163 sg13g2_nand2_1 + PLACED ( 520960 403780 ) N ;
    - u_core.cell_164 sg13g2_nand2_1 + PLACED ( 522880 403780 ) N ;
    - u_core.cell_165 sg13g2_nand2_1 + PLACED ( 524800 403780 ) N ;
    - u_core.cell_166 sg13g2_nand2_1 + PLACED ( 526720 403780 ) N ;
    - u_core.cell_167 sg13g2_nand2_1 + PLACED ( 528640 403780 ) N ;
    - u_core.cell_168 sg13g2_nand2_1 + PLACED ( 530560 403780 ) N ;
    - u_core.cell_169 sg13g2_nand2_1 + PLACED ( 532480 403780 ) N ;
    - u_core.cell_170 sg13g2_nand2_1 + PLACED ( 534400 403780 ) N ;
    - u_core.cell_171 sg13g2_nand2_1 + PLACED ( 536320 403780 ) N ;
    - u_core.cell_172 sg13g2_nand2_1 + PLACED ( 538240 403780 ) N ;
    - u_core.cell_173 sg13g2_nand2_1 + PLACED ( 540160 403780 ) N ;
    - u_core.cell_174 sg13g2_nand2_1 + PLACED ( 542080 403780 ) N ;
    - u_core.cell_175 sg13g2_nand2_1 + PLACED ( 544000 403780 ) N ;
    - u_core.cell_176 sg13g2_nand2_1 + PLACED ( 545920 403780 ) N ;
    - u_core.cell_177 sg13g2_nand2_1 + PLACED ( 547840 403780 ) N ;
    - u_core.cell_178 sg13g2_nand2_1 + PLACED ( 549760 403780 ) N ;
    - u_core.cell_179 sg13g2_nand2_1 + PLACED ( 551680 403780 ) N ;
    - u_core.cell_180 sg13g2_nand2_1 + PLACED ( 553600 403780 ) N ;
    - u_core.cell_181 sg13g2_nand2_1 + PLACED ( 555520 403780 ) N ;
    - u_core.cell_182 sg13g2_nand2_1 + PLACED ( 557440 403780 ) N ;
    - u_core.cell_183 sg13g2_nand2_1 + PLACED ( 559360 403780 ) N ;
    - u_core.cell_184 sg13g2_nand2_1 + PLACED ( 561280 403780 ) N ;
    - u_core.cell_185 sg13g2_nand2_1 + PLACED ( 563200 403780 ) N ;
    - u_core.cell_186 sg13g2_nand2_1 + PLACED ( 565120 403780 ) N ;
    - u_core.cell_187 sg13g2_nand2_1 + PLACED ( 567040 403780 ) N ;
    - u_core.cell_188 sg13g2_nand2_1 + PLACED ( 568960 403780 ) N ;
    - u_core.cell_189 sg13g2_nand2_1 + PLACED ( 570880 403780 ) N ;
    - u_core.cell_190 sg13g2_nand2_1 + PLACED ( 572800 403780 ) N ;
    - u_core.cell_191 sg13g2_nand2_1 + PLACED ( 574720 403780 ) N ;
    - u_core.cell_192 sg13g2_nand2_1 + PLACED ( 576640 403780 ) N ;
    - u_core.cell_193 sg13g2_nand2_1 + PLACED ( 578560 403780 ) N ;
    - u_core.cell_194 sg13g2_nand2_1 + PLACED ( 580480 403780 ) N ;
    - u_core.cell_195 sg13g2_nand2_1 + PLACED ( 582400 403780 ) N ;
    - u_core.cell_196 sg13g2_nand2_1 + PLACED ( 584320 403780 ) N ;
    - u_core.cell_197 sg13g2_nand2_1 + PLACED ( 586240 403780 ) N ;
    - u_core.cell_198 sg13g2_nand2_1 + PLACED ( 588160 403780 ) N ;
    - u_core.cell_199 sg13g2_nand2_1 + PLACED ( 590080 403780 ) N ;
    - u_core.cell_200 sg13g2_nand2_1 + PLACED ( 400000 407560 ) N ;
    - u_core.cell_201 sg13g2_nand2_1 + PLACED ( 401920 407560 ) N ;
    - u_core.cell_202 sg13g2_nand2_1 + PLACED ( 403840 407560 ) N ;
    - u_core.cell_203 sg13g2_nand2_1 + PLACED ( 405760 407560 ) N ;
    - u_core.cell_204 sg13g2_nand2_1 + PLACED ( 407680 407560 ) N ;
    - u_core.cell_205 sg13g2_nand2_1 + PLACED ( 409600 407560 ) N ;
    - u_core.cell_206 sg13g2_nand2_1 + PLACED ( 411520 407560 ) N ;
    - u_core.cell_207 sg13g2_nand2_1 + PLACED ( 413440 407560 ) N ;
    - u_core.cell_208 sg13g2_nand2_1 + PLACED ( 415360 407560 ) N ;
    - u_core.cell_209 sg13g2_nand2_1 + PLACED ( 417280 407560 ) N ;
    - u_core.cell_210 sg13g2_nand2_1 + PLACED ( 419200 407560 ) N ;
    - u_core.cell_211 sg13g2_nand2_1 + PLACED ( 421120 407560 ) N ;
    - u_core.cell_212 sg13g2_nand2_1 + PLACED ( 423040 407560 ) N ;
    - u_core.cell_213 sg13g2_nand2_1 + PLACED ( 424960 407560 ) N ;
    - u_core.cell_214 sg13g2_nand2_1 + PLACED ( 426880 407560 ) N ;
    - u_core.cell_215 sg13g2_nand2_1 + PLACED ( 428800 407560 ) N ;
    - u_core.cell_216 sg13g2_nand2_1 + PLACED ( 430720 407560 ) N ;
    - u_core.cell_217 sg13g2_nand2_1 + PLACED ( 432640 407560 ) N ;
    - u_core.cell_218 sg13g2_nand2_1 + PLACED ( 434560 407560 ) N ;
    - u_core.cell_219 sg13g2_nand2_1 + PLACED ( 436480 407560 ) N ;
    - u_core.cell_220 sg13g2_nand2_1 + PLACED ( 438400 407560 ) N ;
    - u_core.cell_221 sg13g2_nand2_1 + PLACED ( 440320 407560 ) N ;
    - u_core.cell_222 sg13g2_nand2_1 + PLACED ( 442240 407560 ) N ;
    - u_core.cell_223 sg13g2_nand2_1 + PLACED ( 444160 407560 ) N ;
    - u_core.cell_224 sg13g2_nand2_1 + PLACED ( 446080 407560 ) N ;
    - u_core.cell_225 sg13g2_nand2_1 + PLACED ( 448000 407560 ) N ;
    - u_core.cell_226 sg13g2_nand2_1 + PLACED ( 449920 407560 ) N ;
    - u_core.cell_227 sg13g2_nand2_1 + PLACED ( 451840 407560 ) N ;
    - u_core.cell_228 sg13g2_nand2_1 + PLACED ( 453760 407560 ) N ;
    - u_core.cell_229 sg13g2_nand2_1 + PLACED ( 455680 407560 ) N ;
    - u_core.cell_230 sg13g2_nand2_1 + PLACED ( 457600 407560 ) N ;
    - u_core.cell_231 sg13g2_nand2_1 + PLACED ( 459520 407560 ) N ;
    - u_core.cell_232 sg13g2_nand2_1 + PLACED ( 461440 407560 ) N ;
    - u_core.cell_233 sg13g2_nand2_1 + PLACED ( 463360 407560 ) N ;
    - u_core.cell_234 sg13g2_nand2_1 + PLACED ( 465280 407560 ) N ;
    - u_core.cell_235 sg13g2_nand2_1 + PLACED ( 467200 407560 ) N ;
    - u_core.cell_236 sg13g2_nand2_1 + PLACED ( 469120 407560 ) N ;
    - u_core.cell_237 sg13g2_nand2_1 + PLACED ( 471040 407560 ) N ;
    - u_core.cell_238 sg13g2_nand2_1 + PLACED ( 472960 407560 ) N ;
    - u_core.cell_239 sg13g2_nand2_1 + PLACED ( 474880 407560 ) N ;
    - u_core.cell_240 sg13g2_nand2_1 + PLACED ( 476800 407560 ) N ;
    - u_core.cell_241 sg13g2_nand2_1 + PLACED ( 478720 407560 ) N ;
    - u_core.cell_242 sg13g2_nand2_1 + PLACED ( 480640 407560 ) N ;
    - u_core.cell_243 sg13g2_nand2_1 + PLACED ( 482560 407560 ) N ;
    - u_core.cell_244 sg13g2_nand2_1 + PLACED ( 484480 407560 ) N ;
    - u_core.cell_245 sg13g2_nand2_1 + PLACED ( 486400 407560 ) N ;
    - u_core.cell_246 sg13g2_nand2_1 + PLACED ( 488320 407560 ) N ;
    - u_core.cell_247 sg13g2_nand2_1 + PLACED ( 490240 407560 ) N ;
    - u_core.cell_248 sg13g2_nand2_1 + PLACED ( 492160 407560 ) N ;
    - u_core.cell_249 sg13g2_nand2_1 + PLACED ( 494080 407560 ) N ;
    - u_core.cell_250 sg13g2_nand2_1 + PLACED ( 496000 407560 ) N ;
    - u_core.cell_251 sg13g2_nand2_1 + PLACED ( 497920 407560 ) N ;
    - u_core.cell_252 sg13g2_nand2_1 + PLACED ( 499840 407560 ) N ;
    - u_core.cell_253 sg13g2_nand2_1 + PLACED ( 501760 407560 ) N ;
    - u_core.cell_254 sg13g2_nand2_1 + PLACED ( 503680 407560 ) N ;
    - u_core.cell_255 sg13g2_nand2_1 + PLACED ( 505600 407560 ) N ;
    - u_core.cell_256 sg13g2_nand2_1 + PLACED ( 507520 407560 ) N ;
    - u_core.cell_257 sg13g2_nand2_1 + PLACED ( 509440 407560 ) N ;
    - u_core.cell_258 sg13g2_nand2_1 + PLACED ( 511360 407560 ) N ;
    - u_core.cell_259 sg13g2_nand2_1 + PLACED ( 513280 407560 ) N ;
    - u_core.cell_260 sg13g2_nand2_1 + PLACED ( 515200 407560 ) N ;
    - u_core.cell_261 sg13g2_nand2_1 + PLACED ( 517120 407560 ) N ;
    - u_core.cell_262 sg13g2_nand2_1 + PLACED ( 519040 407560 ) N ;
    - u_core.cell_263 sg13g2_nand2_1 + PLACED ( 520960 407560 ) N ;
    - u_core.cell_264 sg13g2_nand2_1 + PLACED ( 522880 407560 ) N ;
    - u_core.cell_265 sg13g2_nand2_1 + PLACED ( 524800 407560 ) N ;
    - u_core.cell_266 sg13g2_nand2_1 + PLACED ( 526720 407560 ) N ;
    - u_core.cell_267 sg13g2_nand2_1 + PLACED ( 528640 407560 ) N ;
    - u_core.cell_268 sg13g2_nand2_1 + PLACED ( 530560 407560 ) N ;
    - u_core.cell_269 sg13g2_nand2_1 + PLACED ( 532480 407560 ) N ;
    - u_core.cell_270 sg13g2_nand2_1 + PLACED ( 534400 407560 ) N ;
    - u_core.cell_271 sg13g2_nand2_1 + PLACED ( 536320 407560 ) N ;
    - u_core.cell_272 sg13g2_nand2_1 + PLACED ( 538240 407560 ) N ;
    - u_core.cell_273 sg13g2_nand2_1 + PLACED ( 540160 407560 ) N ;
    - u_core.cell_274 sg13g2_nand2_1 + PLACED ( 542080 407560 ) N ;
    - u_core.cell_275 sg13g2_nand2_1 + PLACED ( 544000 407560 ) N ;
    - u_core.cell_276 sg13g2_nand2_1 + PLACED ( 545920 407560 ) N ;
    - u_core.cell_277 sg13g2_nand2_1 + PLACED ( 547840 407560 ) N ;
    - u_core.cell_278 sg13g2_nand2_1 + PLACED ( 549760 407560 ) N ;
    - u_core.cell_279 sg13g2_nand2_1 + PLACED ( 551680 407560 ) N ;
    - u_core.cell_280 sg13g2_nand2_1 + PLACED ( 553600 407560 ) N ;
    - u_core.cell_281 sg13g2_nand2_1 + PLACED ( 555520 407560 ) N ;
    - u_core.cell_282 sg13g2_nand2_1 + PLACED ( 557440 407560 ) N ;
    - u_core.cell_283 sg13g2_nand2_1 + PLACED ( 559360 407560 ) N ;
    - u_core.cell_284 sg13g2_nand2_1 + PLACED ( 561280 407560 ) N ;
    - u_core.cell_285 sg13g2_nand2_1 + PLACED ( 563200 407560 ) N ;
    - u_core.cell_286 sg13g2_nand2_1 + PLACED ( 565120 407560 ) N ;
    - u_core.cell_287 sg13g2_nand2_1 + PLACED ( 567040 407560 ) N ;
    - u_core.cell_288 sg13g2_nand2_1 + PLACED ( 568960 407560 ) N ;
    - u_core.cell_289 sg13g2_nand2_1 + PLACED ( 570880 407560 ) N ;
    - u_core.cell_290 sg13g2_nand2_1 + PLACED ( 572800 407560 ) N ;
    - u_core.cell_291 sg13g2_nand2_1 + PLACED ( 574720 407560 ) N ;
    - u_core.cell_292 sg13g2_nand2_1 + PLACED ( 576640 407560 ) N ;
    - u_core.cell_293 sg13g2_nand2_1 + PLACED ( 578560 407560 ) N ;
    - u_core.cell_294 sg13g2_nand2_1 + PLACED ( 580480 407560 ) N ;
    - u_core.cell_295 sg13g2_nand2_1 + PLACED ( 582400 407560 ) N ;
    - u_core.cell_296 sg13g2_nand2_1 + PLACED ( 584320 407560 ) N ;
    - u_core.cell_297 sg13g2_nand2_1 + PLACED ( 586240 407560 ) N ;
    - u_core.cell_298 sg13g2_nand2_1 + PLACED ( 588160 407560 ) N ;
    - u_core.cell_299 sg13g2_nand2_1 + PLACED ( 590080 407560 ) N ;
    - u_core.cell_300 sg13g2_nand2_1 + PLACED ( 400000 411340 ) N ;
    - u_core.cell_301 sg13g2_nand2_1 + PLACED ( 401920 411340 ) N ;
    - u_core.cell_302 sg13g2_nand2_1 + PLACED ( 403840 411340 ) N ;
    - u_core.cell_303 sg13g2_nand2_1 + PLACED ( 405760 411340 ) N ;
    - u_core.cell_304 sg13g2_nand2_1 + PLACED ( 407680 411340 ) N ;
    - u_core.cell_305 sg13g2_nand2_1 + PLACED ( 409600 411340 ) N ;
    - u_core.cell_306 sg13g2_nand2_1 + PLACED ( 411520 411340 ) N ;
    - u_core.cell_307 sg13g2_nand2_1 + PLACED ( 413440 411340 ) N ;
    - u_core.cell_308 sg13g2_nand2_1 + PLACED ( 415360 411340 ) N ;
    - u_core.cell_309 sg13g2_nand2_1 + PLACED ( 417280 411340 ) N ;
    - u_core.cell_310 sg13g2_nand2_1 + PLACED ( 419200 411340 ) N ;
    - u_core.cell_311 sg13g2_nand2_1 + PLACED ( 421120 411340 ) N ;
    - u_core.cell_312 sg13g2_nand2_1 + PLACED ( 423040 411340 ) N ;
    - u_core.cell_313 sg13g2_nand2_1 + PLACED ( 424960 411340 ) N ;
    - u_core.cell_314 sg13g2_nand2_1 + PLACED ( 426880 411340 ) N ;
    - u_core.cell_315 sg13g2_nand2_1 + PLACED ( 428800 411340 ) N ;
    - u_core.cell_316 sg13g2_nand2_1 + PLACED ( 430720 411340 ) N ;
    - u_core.cell_317 sg13g2_nand2_1 + PLACED ( 432640 411340 ) N ;
    - u_core.cell_318 sg13g2_nand2_1 + PLACED ( 434560 411340 ) N ;
    - u_core.cell_319 sg13g2_nand2_1 + PLACED ( 436480 411340 ) N ;
    - u_core.cell_320 sg13g2_nand2_1 + PLACED ( 438400 411340 ) N ;
    - u_core.cell_321 sg13g2_nand2_1 + PLACED ( 440320 411340 ) N ;
    - u_core.cell_322 sg13g2_nand2_1 + PLACED ( 442240 411340 ) N ;
    - u_core.cell_323 sg13g2_nand2_1 + PLACED ( 444160 411340 ) N ;
    - u_core.cell_324 sg13g2_nand2_1 + PLACED ( 446080 411340 ) N ;
    - u_core.cell_325 sg13g2_nand2_1 + PLACED ( 448000 411340 ) N ;
    - u_core.cell_326 sg13g2_nand2_1 + PLACED ( 449920 411340 ) N ;
    - u_core.cell_327 sg13g2_nand2_1 + PLACED ( 451840 411340 ) N ;
    - u_core.cell_328 sg13g2_nand2_1 + PLACED ( 453760 411340 ) N ;
    - u_core.cell_329 sg13g2_nand2_1 + PLACED ( 455680 411340 ) N ;
    - u_core.cell_330 sg13g2_nand2_1 + PLACED ( 457600 411340 ) N ;
    - u_core.cell_331 sg13g2_nand2_1 + PLACED ( 459520 411340 ) N ;
    - u_core.cell_332 sg13g2_nand2_1 + PLACED ( 461440 411340 ) N ;
    - u_core.cell_333 sg13g2_nand2_1 + PLACED ( 463360 411340 ) N ;
    - u_core.cell_334 sg13g2_nand2_1 + PLACED ( 465280 411340 ) N ;
    - u_core.cell_335 sg13g2_nand2_1 + PLACED ( 467200 411340 ) N ;
    - u_core.cell_336 sg13g2_nand2_1 + PLACED ( 469120 411340 ) N ;
    - u_core.cell_337 sg13g2_nand2_1 + PLACED ( 471040 411340 ) N ;
    - u_core.cell_338 sg13g2_nand2_1 + PLACED ( 472960 411340 ) N ;
    - u_core.cell_339 sg13g2_nand2_1 + PLACED ( 474880 411340 ) N ;
    - u_core.cell_340 sg13g2_nand2_1 + PLACED ( 476800 411340 ) N ;
    - u_core.cell_341 sg13g2_nand2_1 + PLACED ( 478720 411340 ) N ;
    - u_core.cell_342 sg13g2_nand2_1 + PLACED ( 480640 411340 ) N ;
    - u_core.cell_343 sg13g2_nand2_1 + PLACED ( 482560 411340 ) N ;
    - u_core.cell_344 sg13g2_nand2_1 + PLACED ( 484480 411340 ) N ;
    - u_core.cell_345 sg13g2_nand2_1 + PLACED ( 486400 411340 ) N ;
    - u_core.cell_346 sg13g2_nand2_1 + PLACED ( 488320 411340 ) N ;
    - u_core.cell_347 sg13g2_nand2_1 + PLACED ( 490240 411340 ) N ;
    - u_core.cell_348 sg13g2_nand2_1 + PLACED ( 492160 411340 ) N ;
    - u_core.cell_349 sg13g2_nand2_1 + PLACED ( 494080 411340 ) N ;
    - u_core.cell_350 sg13g2_nand2_1 + PLACED ( 496000 411340 ) N ;
    - u_core.cell_351 sg13g2_nand2_1 + PLACED ( 497920 411340 ) N ;
    - u_core.cell_352 sg13g2_nand2_1 + PLACED ( 499840 411340 ) N ;
    - u_core.cell_353 sg13g2_nand2_1 + PLACED ( 501760 411340 ) N ;
    - u_core.cell_354 sg13g2_nand2_1 + PLACED ( 503680 411340 ) N ;
    - u_core.cell_355 sg13g2_nand2_1 + PLACED ( 505600 411340 ) N ;
    - u_core.cell_356 sg13g2_nand2_1 + PLACED ( 507520 411340 ) N ;
    - u_core.cell_357 sg13g2_nand2_1 + PLACED ( 509440 411340 ) N ;
    - u_core.cell_358 sg13g2_nand2_1 + PLACED ( 511360 411340 ) N ;
    - u_core.cell_359 sg13g2_nand2_1 + PLACED ( 513280 411340 ) N ;
    - u_core.cell_360 sg13g2_nand2_1 + PLACED ( 515200 411340 ) N ;
    - u_core.cell_361 sg13g2_nand2_1 + PLACED ( 517120 411340 ) N ;
    - u_core.cell_362 sg13g2_nand2_1 + PLACED ( 519040 411340 ) N ;
    - u_core.cell_363 sg13g2_nand2_1 + PLACED ( 520960 411340 ) N ;
    - u_core.cell_364 sg13g2_nand2_1 + PLACED ( 522880 411340 ) N ;
    - u_core.cell_365 sg13g2_nand2_1 + PLACED ( 524800 411340 ) N ;
    - u_core.cell_366 sg13g2_nand2_1 + PLACED ( 526720 411340 ) N ;
    - u_core.cell_367 sg13g2_nand2_1 + PLACED ( 528640 411340 ) N ;
    - u_core.cell_368 sg13g2_nand2_1 + PLACED ( 530560 411340 ) N ;
    - u_core.cell_369 sg13g2_nand2_1 + PLACED ( 532480 411340 ) N ;
    - u_core.cell_370 sg13g2_nand2_1 + PLACED ( 534400 411340 ) N ;
    - u_core.cell_371 sg13g2_nand2_1 + PLACED ( 536320 411340 ) N ;
    - u_core.cell_372 sg13g2_nand2_1 + PLACED ( 538240 411340 ) N ;
    - u_core.cell_373 sg13g2_nand2_1 + PLACED ( 540160 411340 ) N ;
    - u_core.cell_374 sg13g2_nand2_1 + PLACED ( 542080 411340 ) N ;
    - u_core.cell_375 sg13g2_nand2_1 + PLACED ( 544000 411340 ) N ;
    - u_core.cell_376 sg13g2_nand2_1 + PLACED ( 545920 411340 ) N ;
    - u_core.cell_377 sg13g2_nand2_1 + PLACED ( 547840 411340 ) N ;
    - u_core.cell_378 sg13g2_nand2_1 + PLACED ( 549760 411340 ) N ;
    - u_core.cell_379 sg13g2_nand2_1 + PLACED ( 551680 411340 ) N ;
    - u_core.cell_380 sg13g2_nand2_1 + PLACED ( 553600 411340 ) N ;
    - u_core.cell_381 sg13g2_nand2_1 + PLACED ( 555520 411340 ) N ;
    - u_core.cell_382 sg13g2_nand2_1 + PLACED ( 557440 411340 ) N ;
    - u_core.cell_383 sg13g2_nand2_1 + PLACED ( 559360 411340 ) N ;
    - u_core.cell_384 sg13g2_nand2_1 + PLACED ( 561280 411340 ) N ;
    - u_core.cell_385 sg13g2_nand2_1 + PLACED ( 563200 411340 ) N ;
    - u_core.cell_386 sg13g2_nand2_1 + PLACED ( 565120 411340 ) N ;
    - u_core.cell_387 sg13g2_nand2_1 + PLACED ( 567040 411340 ) N ;
    - u_core.cell_388 sg13g2_nand2_1 + PLACED ( 568960 411340 ) N ;
    - u_core.cell_389 sg13g2_nand2_1 + PLACED ( 570880 411340 ) N ;
    - u_core.cell_390 sg13g2_nand2_1 + PLACED ( 572800 411340 ) N ;
    - u_core.cell_391 sg13g2_nand2_1 + PLACED ( 574720 411340 ) N ;
    - u_core.cell_392 sg13g2_nand2_1 + PLACED ( 576640 411340 ) N ;
    - u_core.cell_393 sg13g2_nand2_1 + PLACED ( 578560 411340 ) N ;
    - u_core.cell_394 sg13g2_nand2_1 + PLACED ( 580480 411340 ) N ;
    - u_core.cell_395 sg13g2_nand2_1 + PLACED ( 582400 411340 ) N ;
    - spare_r00c00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 100000 100000 ) N ;
    - spare_r00c00_tielo_0 sg13g2_tielo + PLACED ( 101920 100000 ) N ;
    - spare_r00c01_nand2_1_0 sg13g2_nand2_1 + PLACED ( 350000 100000 ) N ;
    - spare_r00c01_tielo_0 sg13g2_tielo + PLACED ( 351920 100000 ) N ;
    - spare_r01c00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 100000 290000 ) N ;
    - spare_r01c00_tielo_0 sg13g2_tielo + PLACED ( 101920 290000 ) N ;
    - spare_r01c01_nand2_1_0 sg13g2_nand2_1 + PLACED ( 350000 290000 ) N ;
    - spare_r01c01_tielo_0 sg13g2_tielo + PLACED ( 351920 290000 ) N ;
END COMPONENTS
END DESIGN
