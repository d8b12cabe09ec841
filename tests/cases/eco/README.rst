Connection faults
=================

``faults.txt`` holds two pin moves that ``scripts/eco_connect.py`` must refuse on release 1.0's final DEF: a pin that is not on the net that the line says it leaves, and an instance that the database does not have. The rule of ``eco_connected.def`` runs it first and fails unless both are reported and no DEF is written.
