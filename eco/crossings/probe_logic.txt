# The partition needs no logic for the crossing mend; its table is the
# generated tie-off of the held start address alone.
