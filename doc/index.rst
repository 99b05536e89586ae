Quercus-RTR
===========

- `Specification <specification.rst>`_
- `Interface <interface.rst>`_
- `Integration notes <integration.rst>`_
- `Design review <design_review.rst>`_
