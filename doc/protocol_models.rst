Protocol models
===============

SECDED code
-----------

Both SRAM wrappers protect a 144-bit flit as two 72-bit halves, each with eight check bits of a Hsiao (80,72) code. The stored word is ``{check1[7:0], check0[7:0], flit[143:0]}``, where half 0 is ``flit[71:0]`` with ``check0`` and half 1 is ``flit[143:72]`` with ``check1``. Bit numbers 0 to 159 of the error-injection registers count in this stored word.

Every column of the parity-check matrix has odd weight. The 72 data columns are chosen as follows, where bit r of a column value is row r (check bit r):

* data bits 0 to 55 take the 56 columns of weight 3, with their row triples in lexicographic order ((0,1,2) = 0x07, (0,1,3) = 0x0B, (0,1,4) = 0x13, ... (5,6,7) = 0xE0),
* data bits 56 to 63 take 0xF4 rotated left by 0 to 7 (0xF4, 0xE9, 0xD3, 0xA7, 0x4F, 0x9E, 0x3D, 0x7A),
* data bits 64 to 71 take 0xF2 rotated left by 0 to 7 (0xF2, 0xE5, 0xCB, 0x97, 0x2F, 0x5E, 0xBC, 0x79),
* check bit r has the column with only bit r set.

This is the column table ``SECDED_COLUMN`` of the RTL package. Each check bit is the parity of 31 data bits, so all eight XOR trees have the same depth. ``check[r]`` is the XOR reduction of ``data & ROW[r]``:

===== ========================
r     ROW[r] (data bits 71..0)
===== ========================
0     72'h9E_5E00_000000_1FFFFF
1     72'h3D_BC00_000FFF_E0003F
2     72'h7A_7900_3FF003_E007C1
3     72'hF4_F20F_C0F03C_207842
4     72'hE9_E571_C711C4_438884
5     72'hD3_CBB6_592648_8C9108
6     72'hA7_97DA_AA4A91_152210
7     72'h4F_2FED_348D22_1A4420
===== ========================

The decoder forms the syndrome ``check_in ^ encode(data_in)`` and acts on it as follows:

=========================================== ================ ========= ========
syndrome                                    data_out         corrected detected
=========================================== ================ ========= ========
zero                                        data_in          0         0
equal to the column of data bit j           data_in, bit j   1         0
                                            inverted
weight 1 (a check bit flipped)              data_in          1         0
any other value                             data_in          0         1
=========================================== ================ ========= ========

The last row covers every even nonzero syndrome (double errors) and the odd syndromes that match no column (some triple errors). A wrapper reports ``corrected`` and ``detected`` as the OR of its two halves, one event per read, and a detected error sets the poison bit (``flit[135]``) of the flit it returns.
