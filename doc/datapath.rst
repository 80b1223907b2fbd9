Datapath
========

The prediction of a CU is defined bit for bit here. The reference model in ``model/inter_pred_model.py`` follows this chapter, and the testbench compares the RTL with it sample by sample.

Notation
--------

``>>`` is an arithmetic shift right (a floor division by a power of two), ``clip(v, lo, hi)`` limits v to the range, and ``clip16(v)`` is ``clip(v, -32768, 32767)``. Samples are 10-bit, from 0 to 1023. A CU has a 16x16 luma block at (``cu_x``, ``cu_y``) and two 8x8 chroma blocks at (``cu_x/2``, ``cu_y/2``).

Reference samples
-----------------

``R(p, x, y)`` is the sample of plane p of the reference picture at column x and row y, taken from the nearest sample inside the picture:
``R(p, x, y) = plane_p[clip(y, 0, H_p - 1)][clip(x, 0, W_p - 1)]``, where ``W_p`` and ``H_p`` are the luma width and height, or half of each for Cb and Cr.

Interpolation
-------------

A hypothesis with vector (``mv_x``, ``mv_y``) in 1/16 luma samples predicts luma sample (i, j) of the CU, i the column and j the row, from integer position ``x = cu_x + i + (mv_x >> 4)``, ``y = cu_y + j + (mv_y >> 4)`` and phases ``fx = mv_x & 15``, ``fy = mv_y & 15``:

.. code-block:: text

   h(y')   = ( sum over t = 0..7 of L[fx][t] * R(Y, x - 3 + t, y') ) >> 2
   H(i, j) = clip16( ( sum over t = 0..7 of L[fy][t] * h(y - 3 + t) ) >> 6 )

Chroma uses the same vector in 1/32 chroma samples: ``x = cu_x/2 + i + (mv_x >> 5)``, ``fx = mv_x & 31``, and likewise for y, with the 4-tap table C over ``x - 1`` to ``x + 2`` and the same shifts (2, then 6). Phase 0 gives ``16 * R``, so integer vectors need no special case.

The luma table L (phase 0 to 15, taps 0 to 7):

.. code-block:: text

    0:  0,  0,   0, 64,  0,   0,  0,  0
    1:  0,  1,  -3, 63,  4,  -2,  1,  0
    2: -1,  2,  -5, 62,  8,  -3,  1,  0
    3: -1,  3,  -8, 60, 13,  -4,  1,  0
    4: -1,  4, -10, 58, 17,  -5,  1,  0
    5: -1,  4, -11, 52, 26,  -8,  3, -1
    6: -1,  3,  -9, 47, 31, -10,  4, -1
    7: -1,  4, -11, 45, 34, -10,  4, -1
    8: -1,  4, -11, 40, 40, -11,  4, -1
    9 to 15: phase 16 - p with the taps reversed

The chroma table C (phase 0 to 31, taps 0 to 3):

.. code-block:: text

    0:  0, 64,  0,  0     9: -5, 53, 18, -2
    1: -1, 63,  2,  0    10: -6, 52, 20, -2
    2: -2, 62,  4,  0    11: -6, 49, 24, -3
    3: -2, 60,  7, -1    12: -6, 46, 28, -4
    4: -2, 58, 10, -2    13: -5, 44, 29, -4
    5: -3, 57, 12, -2    14: -4, 42, 30, -4
    6: -4, 56, 14, -2    15: -4, 39, 33, -4
    7: -4, 55, 15, -2    16: -4, 36, 36, -4
    8: -4, 54, 16, -2    17 to 31: phase 32 - p with the taps reversed

In the 8-tap datapath the chroma taps stand in positions 2 to 5 and positions 0, 1, 6 and 7 are zero. The horizontal sum fits 18 signed bits and ``h`` 16.

Template matching
-----------------

With ``tm_enable`` set, each hypothesis k from 1 to ``hyp_count`` is refined. Hypothesis 0 never is. For each offset (dx, dy), both from -2 to 2, with ``ix = mv_x >> 4`` and ``iy = mv_y >> 4``:

.. code-block:: text

   SAD(dx, dy) = sum over r = 0..3, c = 0..15 of |A[r][c] - R(Y, cu_x + c + ix + dx,     cu_y - 4 + r + iy + dy)|
               + sum over r = 0..15, c = 0..3 of |B[r][c] - R(Y, cu_x - 4 + c + ix + dx, cu_y + r + iy + dy)|

where A is the above template and B the left template. The chosen offset has the least SAD. Among offsets of equal SAD the one nearest the unrefined vector wins, by the least ``|dx| + |dy|``. A remaining tie goes to the first in raster order, dy from -2 to 2 and, within a row, dx from -2 to 2. The refined vector is ``(mv_x + 16*dx, mv_y + 16*dy)``, which keeps the luma phase and serves luma and chroma alike (in chroma an odd offset moves the vector by half a sample).

The order matters. A flat template ties all 25 offsets, and the rule then keeps the unrefined vector. A template that repeats every sample ties offsets along a line, and the rule takes the one nearest the centre, then the first of those in raster order.

Blending
--------

Hypothesis passes blend in command order. The running prediction P holds signed 16-bit samples.

.. code-block:: text

   P0 = H0
   Pk = clip16( ( P(k-1) * (8 - w_k) + Hk * w_k + 4 ) >> 3 )      k = 1 .. hyp_count

w_k is the hypothesis's signed weight (-8 to 7), so the factor ``8 - w_k`` runs from 1 to 16.

Overlapped-block blending
-------------------------

With ``obmc_top``, the top neighbor's vector and reference give a prediction N_top of the CU's top rows (luma rows 0 to 3, chroma rows 0 and 1), by the interpolation above alone. With ``obmc_left``, the left neighbor's give N_left of the left columns (luma columns 0 to 3, chroma columns 0 and 1). The final prediction P of the last pass is blended first with the top and then with the left:

.. code-block:: text

   P'(i, j)  = ( P(i, j)  * (32 - a[j]) + N_top(i, j)  * a[j] + 16 ) >> 5     for the top rows j
   P''(i, j) = ( P'(i, j) * (32 - a[i]) + N_left(i, j) * a[i] + 16 ) >> 5     for the left columns i

with ``a = 8, 4, 2, 1`` for luma and ``a = 8, 4`` for chroma. Elsewhere the sample passes unchanged. The corner samples take both blends, top first.

Output
------

.. code-block:: text

   pred(i, j) = clip( (P''(i, j) + 8) >> 4, 0, 1023 )

Reference windows
-----------------

Every pass reads its samples from one of four reference windows held in the eight 256x64 macros. A window is 512 words of 64 bits, each word four samples in 16-bit lanes, sample n of the word in bits ``16n+9`` to ``16n``. Word w of window k lies in macro ``4*(k mod 2) + (w mod 4)`` at address ``128*(k div 2) + (w div 4)``. Four consecutive words therefore come from four different macros, and any segment of up to 16 samples that starts in a given word is read in one cycle.

A window region is a rectangle of the picture with its left edge on a multiple of four samples. Its sample at region column c and row r lies in word ``base + r*pitch + c div 4``, lane ``c mod 4``.

.. list-table::
   :header-rows: 1

   * - Region
     - Base
     - Pitch (words)
     - Rows
     - Left column, rounded down to a multiple of 4
     - Top row
   * - luma
     - 0
     - 8
     - 28
     - ``cu_x + ix - 6``
     - ``cu_y + iy - 6``
   * - Cb
     - 224
     - 4
     - 13
     - ``cu_x/2 + (mv_x >> 5) - 2``
     - ``cu_y/2 + (mv_y >> 5) - 2``
   * - Cr
     - 276
     - 4
     - 13
     - as Cb
     - as Cb

Here ix and iy are the unrefined vector's integer part, ``mv >> 4``. The luma region covers the interpolation of every refined vector (offsets -5 to +21 from the integer position) and the template search (-6 to +17 and -6 to +1). The hypothesis regions end at word 328. The words from 328 hold one neighbor area:

.. list-table::
   :header-rows: 1

   * - Window
     - Neighbor area
     - Pitch
     - Rows
     - Words
     - Left column (rounded down to 4) and top row
   * - 0
     - luma top, top neighbor's vector
     - 7
     - 11
     - 77
     - ``cu_x + (top_mv_x >> 4) - 3``, ``cu_y + (top_mv_y >> 4) - 3``
   * - 1
     - luma left, left neighbor's vector
     - 4
     - 23
     - 92
     - ``cu_x + (left_mv_x >> 4) - 3``, ``cu_y + (left_mv_y >> 4) - 3``
   * - 2
     - chroma top (Cb, then Cr at +20)
     - 4
     - 5
     - 40
     - ``cu_x/2 + (top_mv_x >> 5) - 1``, ``cu_y/2 + (top_mv_y >> 5) - 1``
   * - 3
     - chroma left (Cb, then Cr at +22)
     - 2
     - 11
     - 44
     - ``cu_x/2 + (left_mv_x >> 5) - 1``, ``cu_y/2 + (left_mv_y >> 5) - 1``

A region is filled only when it is used: the neighbor areas only for CUs with the matching OBMC bit, the hypothesis regions only for hypotheses up to ``hyp_count``. Samples outside the picture are padded as the reference samples above.

Accumulation tiles
------------------

The running prediction lives in the two 64x256 banks, sixteen 16-bit samples a word. The macros have no write mask, so a word is a tile that one strip fills completely, and each pass writes each tile once. With four columns a tile is 4x4 (4 columns of one strip, 4 rows), lane ``4*row + column``. With two columns it is 2 wide and 8 high, lane ``2*row + column``. A CU takes 24 words:

.. list-table::
   :header-rows: 1

   * - Words
     - Four columns
     - Two columns
   * - 0 to 15
     - luma, strip s (0 to 3), rows 4t to 4t+3: word ``4*s + t``
     - luma, strip s (0 to 7), rows 8t to 8t+7: word ``2*s + t``
   * - 16 to 19
     - Cb, strip s (0, 1), rows 4t to 4t+3: word ``16 + 2*s + t``
     - Cb, strip s (0 to 3): word ``16 + s``
   * - 20 to 23
     - Cr, likewise from 20
     - Cr, likewise from 20

Pass k reads its tile from bank ``(k - 1) mod 2`` and writes it to bank ``k mod 2``. Pass 0 reads nothing. The last pass writes nothing, because its samples go through the boundary blend to the output.

Sequence of a CU
----------------

The sequencer starts a CU when its command has been decoded, its template (if any) has been received, and all the windows it uses are filled. It then runs:

1. the neighbor-vector passes, if ``obmc_top`` or ``obmc_left`` is set: luma top (4 strips of 11 rows), luma left (1 strip of 23 rows), chroma top (2 components, 2 strips of 5 rows each), chroma left (2 components, 1 strip of 11 rows each), which write the boundary macro;
2. the hypothesis passes 0 to ``hyp_count``, each of 4 luma strips of 23 rows and 2 chroma components of 2 strips of 11 rows (at four columns). The last of them streams the blended, boundary-blended prediction to ``pred_data``.

Template matching of hypothesis k + 1 runs beside pass k, and of hypothesis 1 beside the neighbor-vector passes and pass 0, on the matching read port. A pass waits for the previous pass's last tile write, and for the refinement of its own hypothesis. Window k is released for the next CU's fill when pass k ends.

At four columns a CU with four hypotheses and both boundaries takes 4 x 136 + 109 cycles of passes, with about 10 cycles of turnaround for each pass, about 720 in all, counted from the last read beat of its window fill to its last prediction beat. The budget is 3200 / COLUMNS cycles.
