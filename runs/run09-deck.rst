Run 9: the kit's whole DRC deck
===============================

``signoff run signoff/kws_decoder-deck.toml --only drc -j 6`` ran the kit's
DRC deck with the extra rule sets (``decks.extra_rules = true``) on the final
GDS of the base, whose DEF is byte-identical to runs 5 and 8 (commit
28dfa19 for the configuration). The drc check passed, 3 of 3 items, with no
marker, after 5,353 s (89 minutes). The time-outs were eight times the usual
(``patience = 8``), as run 5's record had four extra rule sets stopped at 32
minutes on an earlier layout.

The SRAMs were black boxes, as in every run, and density was not part of
this run (run 7 covers it). The output is in run09-deck.txt. Routine runs
keep the extra rules off, and the ECO revision's GDS has not been through the
whole deck.
