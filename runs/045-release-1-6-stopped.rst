===========================================================
045 Release 1.6, release run at commit 5246a02 (stopped)
===========================================================

Run 045 was started as release 1.6's release run: ``make signoff
FLOW_CORES=8 CORES=12 RUN=045 RECORD=--record`` in a clean clone of commit
5246a02 with an empty ``build/``, beside the locked limits, at 08:58 UTC on
27 December.

It was stopped at 11:19 UTC in the flow's final report stage, before the
post-route rounds, because commit bc31cb1 changes ``capture`` (its
``store_start`` becomes the oldest index that the store holds). Its layout
therefore cannot be release 1.6's, and at run 043's pace its sign-off would
have reported too late in the session to be recorded. Run 043, the last
release run that passed, took 5 h 25 min, of which the sign-off command's
design-rule check took 2 h 34 min.

What it showed
==============

The flow at commit 5246a02 rebuilt run 044's databases byte for byte. Run
044 was made at commit 4d17e9d, whose ``rtl/``, ``constraints/`` and
``flow/config.mk`` are those of 5246a02. SHA-256 of both runs' databases:

- ``build/slss/results/3_place.odb``:
  ``11ee3ae7cdb86540dd684f85e47bcc5b51d819790559c7fbc09966a7b8ab4039``
- ``build/slss/results/4_cts.odb``:
  ``87da3e0b9d506c7234cee6c834bc01bc0b91b5b4d9510cb9f0132c0f4048bd26``
- ``build/slss/results/5_route.odb``:
  ``499124e0b6d281af6aec86ea8ca931514d75b5539d5ef40a500b2921095a1cad``
- ``build/slss/results/6_final.odb``:
  ``d0cc23c0b4614a9d68ce4974356204090056355899b7130e790a82c232ba5b52``

Synthesis, floorplan and placement took 19 minutes, the tree stage 11,
global route 15 and detailed routing 92, beside the sign-off command's
design-rule check of run 044's second-round database (run record 044), which
passed. Global route ended with no overflow, and global route's antenna
check found 0 net and 0 pin violations.

No picture was drawn of this run. Run 044's picture (``044-routed.png``)
shows its second post-route round, made from the same routed database.
