# Sourced by the negative tests of the back end's own checks.
# expect_refusal LABEL PATTERN [VAR=VALUE ...] COMMAND ...: the command must fail, and its log
# ($work/LABEL.log) must hold PATTERN; each other outcome adds one to $failures.
expect_refusal() {
  local label=$1 pattern=$2
  shift 2
  local log=$work/$label.log
  if env "$@" > "$log" 2>&1; then
    echo "negative $label: the check accepted a bad input"
    failures=$((failures + 1))
  elif ! grep -q -- "$pattern" "$log"; then
    echo "negative $label: refused for another reason:"
    tail -3 "$log"
    failures=$((failures + 1))
  else
    echo "negative $label: refused ($(grep -m1 -- "$pattern" "$log"))"
  fi
}
