=====
ECO 1
=====

These are the patch, stages, make rules and sign-off configuration of ECO 1, which made
release 1.5 by applying revision 1 to the routed database of release 1.4. The layout on main
is built from revision 1 directly and does not use them, so neither the build nor CI reads this
folder.

They run at tag ``v1.5`` (commit 1bab6e5), where they stand at ``eco/``, ``flow/``, ``mk/``,
``signoff/`` and ``tests/cases/``. To rebuild release 1.5, check out that tag in a clean clone
and run its own ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File here
     - Path at ``v1.5``
   * - ``eco1.patch``, ``eco1_logic.v``
     - ``eco/``
   * - ``flow/eco1_cells.tcl``, ``flow/eco1_logic.tcl``, ``flow/eco1_repair.tcl``
     - ``flow/``
   * - ``eco1.mk``
     - ``mk/eco1.mk``
   * - ``ifs_eco1.toml``
     - ``signoff/ifs_eco1.toml``
   * - ``eco1_logic_wrong_address.patch``
     - ``tests/cases/``
