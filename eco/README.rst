Metal-only changes
==================

Every change to the block after hand-off is a Tcl file in this folder named ``NN_name.tcl`` (``01_id_code.tcl``,
for example). ``make metal-change`` applies the files in name order on the routed release database, so a later
change carries the earlier ones, after it has held that database to ``release_cells.sha256``. It then routes the
nets that the changes touched on M1 to M3 and keeps every other net's wiring as it was. ``make
metal-change-netlist`` applies the same files without routing.

A change file calls these commands:

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``set_id_code VALUE``
     - Moves each identification code bit that differs from VALUE (32-bit hex, bit 0 at 1) to the other cell of
       its tie pair
   * - ``nearest_spare MASTER X Y``
     - Returns the free spare cell of MASTER (``NAND2x1``, for example) nearest to X, Y in microns
   * - ``connect_spare_pin INSTANCE PIN NET``
     - Connects a pin of a spare cell to NET, which is made if it does not exist
   * - ``disconnect_pin INSTANCE PIN``
     - Disconnects a pin; a spare cell's input goes back to its group's tie cell

``release_cells.sha256`` is written by ``make release-checksum`` from the final database of the layout that the
changes apply to, and is committed with it: run b2 of commit 47cd556. Release 1.2's is at commit e5301a0.
