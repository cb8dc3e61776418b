Release 1.1
===========

Release 1.1 is the design, flow and sign-off files of commit 79245ce. Its
layouts are slice run 020 and top run 051, as `make signoff` on a clean
clone of commit 88bcb52 made them; the commit after 88bcb52 changes only
records and documents (record 017).

- `signoff run --release` in main's checkout at commit 79245ce, on that
  clean build: SIGNOFF PASS on the slice (28 checks, lock and record
  included) and on the top (30 checks, lock and record included; the record
  check compares 37 figures with runs/signoff.csv).
- The clean build itself gave SIGNOFF PASS on both levels with --record and
  OWN SIGN-OFF PASS (runs/017_signoff_excerpts.txt). signoff/pending has no
  row.
- A clean clone of commit 88bcb52 ran `make ci` with both lanes passing in
  980 s.

Open at release: the router's 24 rect-only markers on VSS M5 at the offset
table, which the sign-off's routing check does not list; review finding B7;
the bench's lone-point bound of 19 cycles, which the specification does not
state. Release 1.0 (record 016) is the earlier layout, top run 047.
