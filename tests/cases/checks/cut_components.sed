# The component list loses its closing line
/^END COMPONENTS/d
