# hand-off views of the final database: target views (to be written)
.PHONY: views
