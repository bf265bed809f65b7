# the hand-off's SDC read-back must pass a correct file and fail each bad
# one; the write case needs the routed lane of the base revision under build/
.PHONY: test-handoff
test-handoff:
	python3 -m pytest -q tests/handoff
