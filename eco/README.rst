ECOs kept for the record
========================

The metal ECOs that a later layout no longer needs stay here, outside the
build and CI. Each folder holds the files of one ECO under the paths that they
have in the commit where they run.

.. list-table::
   :header-rows: 1

   * - folder
     - ECO
     - runs at
   * - ``release-1.1``
     - ECO 1 of release 1.1 (``timeout`` resets to 32), made in metal on both
       routed tops of release 1.0 (run record eco1-01)
     - commit a1a8024: ``make eco1 TOP_STEPPING=a`` and ``b`` after ``make
       slice-gds slice-views top-gds``
