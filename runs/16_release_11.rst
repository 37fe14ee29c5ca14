.. ============================================================================
.. 16_release_11.rst : Runs of release 1.1
.. ============================================================================

==============================
Record 16: runs of release 1.1
==============================

* Clean-clone builds. A clone of commit f98bc82 with ``build/`` a link to an
  empty cache folder ran ``make eco-finish lp-finish lp-views``, the
  prerequisites of ``make signoff-lp``, in 20.9 minutes: release 1.0's
  synthesis and layout, the late change's layout, then the revision's, whose
  pin step reads the late change's DEF. The revision's final DEF equals run
  30's (MD5 7801c8cb...). An earlier clone of commit 836b576 built all three
  levels and the views in 16.6 minutes to the same DEF files and to the
  committed views of ``views/lp``, byte for byte; its ``make lp-checks``
  gave the results of record 15, section 9. That clone then showed a fault
  of ``make lp-equiv``: the target overrode ``RTL_FILES`` in its sub-make,
  whose release 1.0 synthesis stamp then changed, and release 1.0's netlist
  was being synthesized again from the revision's RTL when the run was
  stopped. Commits 2ce1e23 and 7242312 pass the revision's RTL as
  ``EQUIV_RTL`` instead; the clone was deleted.
* CI, commit 31ab69e, ``.ci/run`` in a fresh clone with an empty HOME,
  beside sign-off run 33 and the clean-clone builds above: passed in 22
  minutes 3 seconds (release 1.0's and the revision's lock, design, bench,
  coverage and mutants; the layout chain to the revision's placement; both
  early runs; both equivalence checks EQUIVALENT; both floorplan checks).
  The aim is 20 minutes.

