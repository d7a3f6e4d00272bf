#include "tsv.hh"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>

#include "text_file.hh"

namespace tympanum {

namespace {

void splitTabs(std::string_view line, std::vector<std::string_view> &cells)
{
  size_t start = 0;
  for (;;) {
    size_t tab = line.find('\t', start);
    if (tab == std::string_view::npos) {
      cells.push_back(line.substr(start));
      return;
    }
    cells.push_back(line.substr(start, tab - start));
    start = tab + 1;
  }
}

}  // namespace

TsvTable TsvTable::read(const std::string &path, bool with_header)
{
  return parse(path, readTextFile(path), with_header);
}

TsvTable TsvTable::parse(const std::string &path, std::string text_in, bool with_header)
{
  TsvTable table;
  table.path_ = path;
  table.text_ = std::move(text_in);
  std::string_view text(table.text_);

  size_t position = 0;
  int line_number = 0;
  auto nextLine = [&](std::string_view &line) {
    if (position >= text.size())
      return false;
    size_t newline = text.find('\n', position);
    if (newline == std::string_view::npos)
      newline = text.size();
    line = text.substr(position, newline - position);
    if (!line.empty() && line.back() == '\r')
      line.remove_suffix(1);
    position = newline + 1;
    line_number++;
    return true;
  };

  std::string_view line;
  if (with_header) {
    if (!nextLine(line) || line.empty() || line[0] != '#')
      throw InputError(path + ": the first line must be the #tympanum-export header");
    std::vector<std::string_view> fields;
    splitTabs(line, fields);
    table.header_tag_ = std::string(fields[0].substr(1));
    for (size_t i = 1; i < fields.size(); i++) {
      size_t equals = fields[i].find('=');
      if (equals == std::string_view::npos)
        throw InputError(path + ": header field \"" + std::string(fields[i]) + "\" is not key=value");
      table.header_[std::string(fields[i].substr(0, equals))] = std::string(fields[i].substr(equals + 1));
    }
  }
  if (!nextLine(line))
    throw InputError(path + ": no column line");
  std::vector<std::string_view> names;
  splitTabs(line, names);
  for (std::string_view name : names)
    table.columns_.emplace_back(name);
  table.width_ = names.size();

  std::vector<std::string_view> cells;
  while (nextLine(line)) {
    if (line.empty())
      continue;
    cells.clear();
    splitTabs(line, cells);
    if (cells.size() != table.width_)
      throw InputError(path + ":" + std::to_string(line_number) + ": " + std::to_string(cells.size())
                       + " fields where the column line has " + std::to_string(table.width_));
    table.cells_.insert(table.cells_.end(), cells.begin(), cells.end());
    table.lines_.push_back(line_number);
  }
  return table;
}

int TsvTable::column(const std::string &name) const
{
  for (size_t i = 0; i < columns_.size(); i++)
    if (columns_[i] == name)
      return static_cast<int>(i);
  throw InputError(path_ + ": no column " + name);
}

bool TsvTable::hasColumn(const std::string &name) const
{
  for (const std::string &column : columns_)
    if (column == name)
      return true;
  return false;
}

void TsvTable::fail(size_t row, const std::string &what) const
{
  throw InputError(path_ + ":" + std::to_string(row < lines_.size() ? lines_[row] : 0) + ": " + what);
}

double TsvTable::number(size_t row, int column) const
{
  std::string_view cell = text(row, column);
  if (cell == "-")
    return NAN;
  std::string copy(cell);
  char *end = nullptr;
  double value = std::strtod(copy.c_str(), &end);
  if (end == copy.c_str() || *end != '\0')
    fail(row, "\"" + copy + "\" is not a number");
  return value;
}

long TsvTable::integer(size_t row, int column) const
{
  std::string_view cell = text(row, column);
  if (cell == "-")
    return -1;
  std::string copy(cell);
  char *end = nullptr;
  long value = std::strtol(copy.c_str(), &end, 10);
  if (end == copy.c_str() || *end != '\0')
    fail(row, "\"" + copy + "\" is not an integer");
  return value;
}

TsvWriter::TsvWriter(const std::string &path, const std::string &header,
                     const std::vector<std::string> &columns) :
  path_(path)
{
  if (!header.empty())
    buffer_ += header + "\n";
  row(columns);
}

TsvWriter::~TsvWriter()
{
  if (open_) {
    try {
      close();
    }
    catch (...) {
    }
  }
}

void TsvWriter::row(const std::vector<std::string> &cells)
{
  for (size_t i = 0; i < cells.size(); i++) {
    if (i)
      buffer_ += '\t';
    buffer_ += cells[i].empty() ? std::string("-") : cells[i];
  }
  buffer_ += '\n';
}

void TsvWriter::close()
{
  open_ = false;
  std::ofstream file(path_, std::ios::binary);
  if (!file)
    throw InputError("cannot write " + path_);
  file << buffer_;
  if (!file)
    throw InputError("cannot write " + path_);
}

std::string formatNumber(double value, int decimals)
{
  if (std::isnan(value))
    return "-";
  char text[64];
  std::snprintf(text, sizeof(text), "%.*f", decimals, value);
  return text;
}

}  // namespace tympanum
