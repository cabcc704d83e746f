Protocol models
===============

SECDED code
-----------

Both SRAM wrappers protect a 144-bit flit as two 72-bit halves, each with eight check bits of a Hsiao (80,72) code. The stored word is ``{check1[7:0], check0[7:0], flit[143:0]}``, where half 0 is ``flit[71:0]`` with ``check0`` and half 1 is ``flit[143:72]`` with ``check1``. Bit numbers 0 to 159 of the error-injection registers count in this stored word.

Every column of the parity-check matrix has odd weight. The 72 data columns are chosen as follows, where bit r of a column value is row r (check bit r):

* data bits 0 to 55 take the 56 columns of weight 3 in increasing order of value (0x07, 0x0B, 0x0D, 0x0E, 0x13, ... 0xE0),
* data bits 56 to 63 take 0x1F rotated left by 0 to 7 (0x1F, 0x3E, 0x7C, 0xF8, 0xF1, 0xE3, 0xC7, 0x8F),
* data bits 64 to 71 take 0x37 rotated left by 0 to 7 (0x37, 0x6E, 0xDC, 0xB9, 0x73, 0xE6, 0xCD, 0x9B),
* check bit r has the column with only bit r set.

Each check bit is then the parity of exactly 31 data bits, so all eight XOR trees have the same depth. ``check[r]`` is the XOR reduction of ``data & ROW[r]``:

===== ========================
r     ROW[r] (data bits 71..0)
===== ========================
0     72'hD9_F104_225844_B12CB7
1     72'hB3_E308_44A889_52555B
2     72'h67_C710_893112_649A6D
3     72'hCE_8F21_11C223_88E38E
4     72'h9D_1F42_1E043C_0F03F0
5     72'h3B_3E83_E007C0_0FFC00
6     72'h76_7CFC_0007FF_F00000
7     72'hEC_F8FF_FFF800_000000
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
