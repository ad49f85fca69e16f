=============================
Sizing at the first synthesis
=============================

The first synthesis of the whole RTL was run at both lane counts with
``make synth-sizing`` on commit 54807ff, to choose ``LANES`` as the value that
comes nearest 50,000 placed cells.

=========  ======  =======  ==========  =========  ==========  ==========
LANES      Cells   Flops    Engine      Summation  Ingress     SLVT share
=========  ======  =======  ==========  =========  ==========  ==========
4          58,287  11,089   22,827      24,994     3,481       7.2%
3          58,429  11,017   22,572      25,318     3,523       5.6%
=========  ======  =======  ==========  =========  ==========  ==========

Three lanes save almost nothing. Each lane is about 3,800 cells, but the
three-lane gearbox and the write-side gather add back about 2,100, and the
summation's eight complex multipliers (about 21,000 cells) do not depend on
``LANES`` at all. Four lanes come nearer 50,000 and also give the faster
schedule (``transform_cycles`` 3,341 against 4,287 at three), so ``LANES``
stays at 4.

Both counts are about 17% over the plan's estimate of 50,000. The excess is the
summation, which the plan sized as eight complex multipliers without a cell
count. The specification's cell limit (twice the estimate, and 1.5 times that
for synthesis) leaves room.

The synthesis report's worst slack of -417 ps counts ideal clocks and
unbuffered high-fanout nets. Its own layout estimate puts the miss at 15 ps,
on the egress read pointer that fans out to the DFE data multiplexers, and the
placed design meets the clock (see place_first).
