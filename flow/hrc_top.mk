hrc_top.macros := $(TEMPLATE_MACRO) $(BANK_MACRO)
hrc_top.blocks := hrc_match
