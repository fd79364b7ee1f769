# Layout pictures of the routed levels

PICTURES ?= build/pictures
PICTURE_SCRIPT := scripts/layout_image.py
# The run that the routed databases belong to, printed under the wide pictures
PICTURE_RUN ?=

.PHONY: pictures

# Picture of one level: image, routed database (its DEF is written beside it), LEFs, width in pixels,
# and for the top the partition's routed database and LEFs, to draw its contents in every instance
define picture
$(1): $(2) $(5) $(PICTURE_SCRIPT)
	@mkdir -p $$(@D)
	klayout -zz -r $(PICTURE_SCRIPT) -rd def_file=$(2:.odb=.def) -rd lefs="$(3)" -rd rtl=rtl \
	  -rd width=$(4) -rd run="$(PICTURE_RUN)" \
	  $(if $(5),-rd partition_def=$(5:.odb=.def) -rd partition_lefs="$(6)") -rd image_file=$$@
endef

$(eval $(call picture,$(PICTURES)/lac_pipe.png,$(PIPE)/6_final.odb,$(PIPE_LEFS),1400))
$(eval $(call picture,$(PICTURES)/lac_pipe_small.png,$(PIPE)/6_final.odb,$(PIPE_LEFS),250))
$(eval $(call picture,$(PICTURES)/orache_lac.png,$(TOP)/6_final.odb,$(TOP_LEFS),900,$(PIPE)/6_final.odb,$(PIPE_LEFS)))
$(eval $(call picture,$(PICTURES)/orache_lac_small.png,$(TOP)/6_final.odb,$(TOP_LEFS),250,$(PIPE)/6_final.odb,$(PIPE_LEFS)))

pictures: $(PICTURES)/lac_pipe.png $(PICTURES)/lac_pipe_small.png $(PICTURES)/orache_lac.png $(PICTURES)/orache_lac_small.png
