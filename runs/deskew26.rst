Lane deskew: words beyond a shot and bit 12 at lane 3's end
===========================================================

.. sectnum::

Faults
------

Two faults of ``lane_deskew`` lost shots that the interface description
(sections Valid, gaps and shot spacing, and Drops) says are received. Both
were found at the block's ports on release 2.5's RTL.

In the part of a shot where only lanes 0 and 1 are read (words 257 to 512),
the deskew popped lanes 0 and 1 alone. Words that lanes 2 and 3 sent beyond
their 257 stayed in their FIFOs, and about 25 of them overflowed a FIFO,
which drops the shot. A receive strip that holds ``lane_validN`` high with
filler words between shots lost every shot. The deskew now pops every lane
that the shot no longer reads whenever its head holds a word that is not a
marker, in delivery cycles and in waits alike, as it does between shots, and
keeps a marker at the head for the next shot.

A shot dropped for a lane 3 word with bit 12 set inside the shot popped that
word as a discarded transmit marker and loaded the four-word header skip. At
index 253 to 256 the skip took the next shot's lane 3 marker, whose window
then expired, so one corrupted sample cost two shots, each counted with lane
3 at fault. The skip is no longer loaded at a shot drop; the drop rule inside
the header (5 - k words at header word k) alone sets it there.

The receive model of ``model/wfpmodel`` held both faults in the same form
(it counted words beyond the shot into the FIFO fill, and skipped four lane
3 words after a marker inside a shot) and was mended the same way.

Tests
-----

Two tests were added to the generated cases. ``rate`` ends with shots 212 to
218: 40 filler words beyond the shot on lane 2, on lane 3 and on both, while
lanes 0 and 1 still send words 258 to 297, and then four shots with filler
on every lane from the end of each shot to the next marker, with a 30-cycle
pause of lanes 0 and 1 at index 400 while lanes 2 and 3 go on sending
filler. Every shot must give its record with a drop field of 0, and
``drop_total`` must stay 0. ``lanefault`` starts with shots 400 to 407: bit
12 set at lane 3 index 253, 254, 255 and 256, each followed by a clean shot,
with ``STATUS`` read after each pair; each clean shot must give its record
with a drop field of 1, and ``drop_total`` must rise by one a pair with lane
3 alone at fault.

Both were run on the deskew before its mend, built by hand with the
simulator and the old ``lane_deskew.sv`` in place of the tree's, at 8.0 and
8.695 ns. Each failed at both periods:

::

   rate, 8.0 ns:
   ERROR record: shot 212 missing before shot 218
   (shots 213 to 217 the same)
   ERROR ring: frame 14 (0100000100000000) left as 01000001002d0006, expected 0100000100200000 mask ffffffffffffffff
   BENCH FAIL (7 errors)

   lanefault, 8.0 ns:
   ERROR ring: frame 1 (0100000100000000) left as 0100000100280002, expected 0100000100280001 mask ffffffffffffffff
   (frames 2 to 4: 4 for 2, 6 for 3, 8 for 4)
   ERROR record: shot 401 missing before shot 409
   (shots 403, 405 and 407 the same)
   BENCH FAIL (19 errors)

At 8.695 ns ``rate``'s frame 14 read ``002f0006``, every lane bit set. On
the mended RTL both pass. A scratch variant of the mend that discarded
words only in delivery cycles failed ``rate`` at shot 216, the shot with the
pause.

The results of the source checks on the mended RTL and the new cases are
given in the following table.

===================================================  ==============================================
Check                                                Result
===================================================  ==============================================
``make bench``, 125 MHz grade                        lock, design, bench (12 of 12 runs), coverage
                                                     (lines 99.7%, branches 99.3%) and mutants
                                                     PASS; 18 of 20 control mutants, the same two
                                                     survivors as release 2.5
``make bench``, 115 MHz grade                        lock, design, bench PASS
``make part_bench``                                  PASS, 12 of 12 runs; the part's patches apply
                                                     unchanged
``make drop_total``, ``make lane_fifo``              PASS
``make unit_eq``, ``lane_deskew``                    PASS against release 2.1's unit with the mend
                                                     (``eco/release21_deskew.patch``); FAIL, not
                                                     proved, without it
===================================================  ==============================================

``rate`` takes 4.2 s at 8.0 ns under sign-off, ``lanefault`` 12.7 s. The
generator writes the other cases' words unchanged; only their offsets into
the word library moved, since the library gained the filler run.

Not covered
-----------

No test sends a marker on lane 2 or 3 beyond its shot while lanes 0 and 1
still send theirs, bit 12 at lane 2's last indices, a true lane 3 marker
inside a shot, filler together with a dropped shot, or filler after lane
3's word 256 in the ``lanefault`` pairs (which would hide the second fault).
Only the paths that the two tests take were exercised by simulation; the
others were read in the RTL.

A true lane 3 marker inside a shot, from a transmit shot sent short, cannot
be told from a corrupted sample and is now discarded alone. Its four header
words are then unguarded, as after a lost marker, and a header word with bit
12 set can open a window that expires and is counted (interface
description, section Drops; integration notes, weakness table). A second
bit-12 word in a shot that is flushed after its drop still opens a window of
its own, which the interface description gives.
