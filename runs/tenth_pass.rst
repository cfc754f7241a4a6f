Tenth pass
==========

This pass builds the final drop's top again from its placed repair with
the changed shift-mode order of the ninth pass, and goes on with the
rebuild from a clean checkout. Figures come from the flow's logs and
reports. Every run named here was started by ``make`` at the commit given.

Rebuild from a clean checkout
-----------------------------

The clean clone's engine ``final.gds`` differs in bytes from the signed-off
engine's. ``scripts/gds_compare.py`` compares two GDS streams record by
record and leaves out the dates in the library and structure headers::

   Comparing build/cme_engine/final.gds with .../cme_engine/final.gds
   5899777 records, 0 differ (dates left out)

The script was seen to fail on the final drop's engine stream (record
counts differ), on a copy cut short (truncated record header) and on a copy
with one bit changed (1 record differs).
