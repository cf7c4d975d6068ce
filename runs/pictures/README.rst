Made by scripts/layout_summary.py (``make final-summary-picture``) from the final layouts of the runs
signoff_2 (base, layout of commit 08370e8) and eco_1 (revision, layout of commit d2e5d07).

base_final.png is the base and eco_final.png the floorplan revision, in which the request and credit
pins stand on the south edge. Each shows the twelve macros named by their role, the signal pins by
interface, the reserved M7 bands as translucent stripes and the standard cells' area per 4.32 um bin,
with fill, decap and tap cells left out. Routed wires are not drawn.

compact_study_*.png are the three macro arrangements of the compact derivative's floorplan study at
placement (runs/compact_1.rst, layouts of commit 3c71953), drawn by the same script from each
study's 3_place.def.

compact_final.png is the compact derivative's final layout (runs/compact_2.rst, layout of commit
3c71953), drawn by the same script with its spare groups outlined (none used).
