# The CI test, which the README names

ci_default_goal := $(.DEFAULT_GOAL)

.PHONY: test
test:
	bash tests/run_ci.sh

.DEFAULT_GOAL := $(ci_default_goal)
