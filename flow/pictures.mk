# layout pictures for the documents, drawn by OpenROAD from the DEF of a stage
PICTURE_KIT_LEFS := $(KIT_TECH_LEF) $(KIT_CELL_LEFS)

.PHONY: picture-tile picture-cluster
picture-tile: doc/images/dm_tile_place.png
picture-cluster: doc/images/dm_cluster_final.png

doc/images/dm_tile_place.png: $(TILE_BUILD)/place.odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_KIT_LEFS)" PICTURE_DEF=$(TILE_BUILD)/place.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.25 openroad -exit -no_init -no_splash flow/picture.tcl > $(TILE_BUILD)/picture.log 2>&1

# the final cluster with the top's cells coloured by unit; highlights need the display, offscreen
doc/images/dm_cluster_final.png: $(CLUSTER_FLOW_BUILD)/final.def flow/picture_units.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_KIT_LEFS) $(CLUSTER_TILE_LEF)" PICTURE_DEF=$(CLUSTER_FLOW_BUILD)/final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=0.6 timeout 600 openroad -gui -no_init -no_splash flow/picture_units.tcl \
	  > $(CLUSTER_FLOW_BUILD)/picture.log 2>&1
