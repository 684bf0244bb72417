.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh
