import sys
from pathlib import Path

import docutils.core
import docutils.parsers.rst
import docutils.parsers.rst.directives


class TableOfContents(docutils.parsers.rst.Directive):
    has_content = True
    optional_arguments = 0
    option_spec = {"maxdepth": docutils.parsers.rst.directives.unchanged,
                   "caption": docutils.parsers.rst.directives.unchanged}

    def run(self):
        return []


# the manual is built with sphinx elsewhere; plain docutils needs its toctree stood in
docutils.parsers.rst.directives.register_directive("toctree", TableOfContents)

failures = 0
for path in sorted(Path("doc").glob("*.rst")) + sorted(Path("runs").glob("*.rst")):
    try:
        docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                      settings_overrides={"halt_level": 2, "report_level": 2})
        print(f"ok {path}")
    except Exception as error:
        failures += 1
        print(f"error {path}: {error}")
sys.exit(1 if failures else 0)
