Made by scripts/layout_summary.py (``make final-summary-picture``, ``make eco3-summary-picture``,
``make 1ghz-final-summary-picture``, ``make compact-final-summary-picture``) from the final layouts
of release 1.7, built from commit 2248325 and recorded in runs/signoff_6.rst.

base_final.png is the base, eco_final.png the floorplan revision, in which the request and credit
pins stand on the south edge, eco3_final.png the metal-only revision with its used spares in red,
1ghz_final.png the 1 GHz grade and compact_final.png the compact derivative. Each shows the
twelve macros named by their role, the signal pins by interface, the reserved M7 bands as
translucent stripes, the spare groups outlined and the standard cells' area per 4.32 um bin, with
fill, decap and tap cells left out. Routed wires and the power grid are not drawn.

compact_study_*.png are the three macro arrangements of the compact derivative's floorplan study at
placement (runs/compact_1.rst, layouts of commit 3c71953), drawn by the same script from each
study's 3_place.def.
