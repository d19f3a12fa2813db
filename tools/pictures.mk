# ============================================================================
# pictures.mk  Tool commands of the layout pictures
# ============================================================================

# Pictures are painted in KLayout's Qt, which needs its GUI libraries but no display
PICTURE_PAINTER  := klayout
PICTURE_THREADS  := 4

# Gcell grid of a routed database to text: $(call congestion_grid,DATABASE,TEXT,LOG)
congestion_grid  = GRID_DATABASE=$(1) GRID_FILE=$(2) \
                   $(LAYOUT) -threads $(PICTURE_THREADS) -no_splash -exit -log $(3) scripts/congestion_grid.tcl \
                   >/dev/null 2>&1 || { tail -n 30 $(3); exit 1; }

# One picture: $(call paint_picture,NAME,PNG,LOG,SETTINGS), SETTINGS as -rd key=value
paint_picture    = QT_QPA_PLATFORM=offscreen $(PICTURE_PAINTER) -z -nc -rx -r scripts/layout_picture.py \
                   -rd picture=$(1) -rd out=$(2) $(4) >$(3) 2>&1 || { tail -n 30 $(3); exit 1; }
