# Adds an M2 wire that runs 1 um past the east edge of the outline; the GDS check must reject it
top.shapes(layout.layer(20, 0)).insert(db.DBox(300.0, 100.0, top.dbbox().right + 1.0, 100.018))
print("case: M2 wire to 1 um past the east edge")
