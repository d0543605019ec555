# CORE PERIOD AND GRADE
period=${PERIOD:-8.503}
case "$period" in
  8.503) grade_defines=() ;;
  7.5) grade_defines=(-DGRADE_133) ;;
  *) echo "no grade has a core period of $period ns" >&2; exit 1 ;;
esac
grade_package="$root/tests/unit/core_grade_pkg.sv"
