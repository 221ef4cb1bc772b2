Mutant survivors
================

``signoff run --only lock,design,bench,coverage,mutants`` on commit 8f9779a catches 30 of the
30 mutants drawn over all modules and 19 of the 20 in control logic. Two survivors of the
earlier draw were answered with tests, and one stays. The same run on ef068d3, after the three
RTL fixes of runs/rtl_fixes.rst, gives the same counts (four of the catches in each draw are
hangs) with the same survivor, now numbered 98, and coverage of 99.4% of lines and 98.6% of
branches.

RRIP read enable stuck at 1
---------------------------

``u_tag_pipe.u_rrip.ren`` stuck at 1 at the register file's ``ren_in`` changes no port of the
slice, since the extra read data is never used; it only reads the macro every cycle. The
register-file model now counts reads, and test=basic checks that the RRIP file is not read
while the slice is idle and is read for each directed lookup. The mutant's run fails with
"RRIP register file read 347 times while the slice is idle".

Way 1's correction table
------------------------

A constant bit inverted in ``syndrome[4:0] == POSITION[i]`` of way 1's corrector makes one
single-bit error of that way uncorrectable. No port sequence plants that error, because the
slice stores only clean entries and its own injected errors (data bit 0, or bits 0 and 1).
The SRAM model of the testbench now has a hook that flips one stored bit, and test=errors
flips each of the 32 bits of a tag entry in every way and checks the hit, the data, the
corrected-error count and the repaired entry. The mutant fails it at tag bit 2 of way 1 (the
line misses, returns wrong data, and TAG_UE_COUNT reads 1).

P2's valid stuck at 1 in the P3 tag row (survives)
--------------------------------------------------

Mutant 97 makes ``p3_tag_row`` load on every edge instead of only when ``p2_valid`` is set.
``p3_valid`` has no enable: it loads ``p2_valid`` at every edge, so whenever ``p3_valid`` is 1
both designs loaded the same row at the previous edge, and the two registers differ only in
cycles with ``p3_valid`` at 0. Every reader of ``p3_tag_row`` reaches state or a port only
through terms that include ``p3_valid`` (``lookup`` and ``fill``, and through them ``go``),
and the P4 registers loaded without an enable are read only under flags set from ``go`` at the
same edge. The only difference that leaves the tag pipeline is the RRIP file's write data in
cycles when its write enable is low. A Yosys sequential equivalence run on ``dllc_tag_pipe``
(``equiv_make`` and ``equiv_simple -seq 3``, macros as black boxes, scratch files not kept)
proved the 14,632 matched signals equal, every output of the tag pipeline among them. The
mutant is therefore equivalent at the ports, and no test can catch it. The sign-off command's
own proof does not settle it, because it cuts the macros out and lets their read data take
any value. It stays a survivor, within the bar of 14 of 20.

Weakness noted
--------------

The tag sweep flips one entry per set at a time, always in the way that hits. It does not
cover several single errors in one set, or an error in a way that misses.
